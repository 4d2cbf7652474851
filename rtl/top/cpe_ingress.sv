// ------------------------------------------------------------------
// cpe_ingress.sv
// Stimulus buffer, substep hold and packet decode
// ------------------------------------------------------------------

module cpe_ingress
  import cpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ports_closed,
  input  logic                 test_mode,

  // Stimulus link
  input  logic                 stim_valid,
  output logic                 stim_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         stim_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Substep hold
  input  logic                 exchange_idle,
  input  logic                 substep_end,

  // Decode register
  output logic [LANES-1:0]     decode_lanes,
  output logic [2:0]           decode_kind,
  output logic [DIST_BITS-1:0] decode_payload,
  output logic                 decode_xtable,
  output logic                 decode_program,
  output logic                 decode_substep
);

  localparam int SLOTS       = 4;
  localparam int STORED_BITS = 144;

  // ----------------------------------------------------------------
  // Buffer control
  // ----------------------------------------------------------------

  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic       push;
  logic       pop;
  logic       substep_open_q;

  // A beat is taken only with valid and ready both high, and never at
  // an edge that sees rst_n low.
  assign push = stim_valid && stim_ready && !ports_closed;

  // Everything behind a SUBSTEP waits until its vector is loaded and
  // the exchange has drained. Nothing leaves the buffer at an edge that
  // sees rst_n low, so no packet still waiting there is executed.
  assign pop = (count_q != 3'd0) && !substep_open_q && exchange_idle && !ports_closed;

  assign count_next = count_q + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 3'd0;
      stim_ready      <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      count_q    <= count_next;
      stim_ready <= !ports_closed && (count_next <= 3'(SLOTS - 2));
    end
  end

  // ----------------------------------------------------------------
  // Buffer storage
  // ----------------------------------------------------------------

  // Only the type and address bits and the low 128 bits are kept,
  // because no packet uses stim_data[239:128].
  logic [STORED_BITS-1:0] stored_beat;
  logic [STORED_BITS-1:0] entry [SLOTS];

  assign stored_beat = {stim_data[255:240], stim_data[127:0]};

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic                   entry_clk;
    logic [STORED_BITS-1:0] entry_q;

    cpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer_q == 2'(i)),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= reset ? '0 : stored_beat;

    assign entry[i] = entry_q;
  end

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------

  logic [STORED_BITS-1:0] head;
  logic [3:0]             head_type;
  logic [1:0]             head_lane;
  logic [LANES-1:0]       head_lane_select;
  logic                   head_values;
  logic                   head_netlist;
  logic                   head_divider;
  logic                   head_program;
  logic [LANES-1:0]       lanes_next;
  logic [2:0]             kind_next;
  logic [DIST_BITS-1:0]   payload_next;

  assign head      = entry[read_pointer_q];
  assign head_type = head[143:140];
  assign head_lane = head[139:138];

  assign head_values  = (head_type == PKT_VALUES);
  assign head_netlist = (head_type == PKT_NETLIST);
  assign head_divider = (head_type == PKT_DIVIDER);
  assign head_program = (head_type == PKT_PROGRAM);

  assign head_lane_select = LANES'(1) << head_lane;

  always_comb begin
    lanes_next = '0;
    if (head_values || head_netlist || head_divider)
      lanes_next = head_lane_select;
    else if (head_program)
      lanes_next = '1;
  end

  always_comb begin
    kind_next = DIST_VALUES;
    if (head_netlist)
      kind_next = DIST_NETLIST;
    else if (head_divider)
      kind_next = DIST_DIVIDER;
    else if (head_program)
      kind_next = DIST_PROGRAM;
  end

  // Payload in lane order: stim bits 249 and 247:240 land in 136:128
  // for NETLIST, XTABLE and DIVIDER. VALUES puts its group (249:246)
  // in 131:128 instead. PROGRAM keeps all four bundle counts in 35:0
  // and each lane station picks its own.
  assign payload_next[136]     = head[137];
  assign payload_next[135:132] = head[135:132];
  assign payload_next[131:128] = head_values ? head[137:134] : head[131:128];
  assign payload_next[127:0]   = head[127:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_lanes   <= '0;
      decode_kind    <= '0;
      decode_payload <= '0;
      decode_xtable  <= 1'b0;
      decode_program <= 1'b0;
      decode_substep <= 1'b0;
    end else begin
      decode_lanes   <= {LANES{pop}} & lanes_next;
      decode_kind    <= kind_next;
      decode_payload <= payload_next;
      decode_xtable  <= pop && (head_type == PKT_XTABLE);
      decode_program <= pop && head_program;
      decode_substep <= pop && (head_type == PKT_SUBSTEP);
    end
  end

  // ----------------------------------------------------------------
  // Substep hold
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      substep_open_q <= 1'b0;
    else if (pop && head_type == PKT_SUBSTEP)
      substep_open_q <= 1'b1;
    else if (substep_end)
      substep_open_q <= 1'b0;
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Gate-level runs start every flop at random, and the pipelined reset
  // reaches this module up to four edges after rst_n. The checks are
  // armed when a reset of at least four cycles ends, which a random
  // start cannot give.
  logic [2:0] reset_run    = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      reset_run <= (reset_run == 3'd4) ? reset_run : reset_run + 3'd1;
    else
      reset_run <= 3'd0;

    if (!(reset) && reset_run == 3'd4)
      checks_armed <= 1'b1;
  end

  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    !push ||
    (count_q < 3'(SLOTS)));

  no_underflow: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    count_q <= 3'(SLOTS));

  end_while_open: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    !substep_end ||
    substep_open_q);

  // A beat taken into an empty buffer with nothing held is decoded at
  // the next edge, unless that edge sees rst_n low.
  decode_next_edge: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    !$past(push && count_q == 3'd0 && !substep_open_q && exchange_idle) ||
    pop || ports_closed);

endmodule
