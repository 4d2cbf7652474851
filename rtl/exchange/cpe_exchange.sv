// ------------------------------------------------------------------
// cpe_exchange.sv
// Cross-lane net exchange and pass control
// ------------------------------------------------------------------

module cpe_exchange
  import cpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,

  // Lane exports
  input  logic [LANES-1:0]         exp_valid,
  input  logic [2*LANES-1:0]       exp_kind,
  input  logic [9*LANES-1:0]       exp_number,
  input  logic [LANES-1:0]         exp_value,
  output logic [LANES-1:0]         exp_credit,

  // Lane imports
  output logic [2*LANES-1:0]       imp_valid,
  output logic [20*LANES-1:0]      imp_slot,
  output logic [2*LANES-1:0]       imp_value,
  output logic [LANES-1:0]         bar_release,

  // Pass status
  input  logic [LANES-1:0]         pass_done,
  input  logic [LANES-1:0]         pass_feedback,

  // Table writes
  input  logic                     cfg_valid,
  input  logic                     cfg_bank,
  input  logic [7:0]               cfg_address,
  input  logic [63:0]              cfg_entry,

  // Sequencer
  input  logic                     seq_start,
  output logic                     seq_pass,
  output logic                     seq_final,
  output logic                     seq_nonconv,
  output logic                     seq_idle
);

  localparam int BANKS = 2;

  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ test_mode ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 2'b00;

  // ----------------------------------------------------------------
  // Reset pin register
  // ----------------------------------------------------------------

  logic reset_n_q;
  logic reset;

  cpe_reset_pipe u_reset_pin (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n_q)
  );

  assign reset = !reset_n_q;

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic [LANES-1:0]   exp_valid_q;
  logic [2*LANES-1:0] exp_kind_q;
  logic [9*LANES-1:0] exp_number_q;
  logic [LANES-1:0]   exp_value_q;
  logic [LANES-1:0]   pass_done_q;
  logic [LANES-1:0]   pass_feedback_q;
  logic               cfg_valid_q;
  logic               cfg_bank_q;
  logic [7:0]         cfg_address_q;
  logic [63:0]        cfg_entry_q;
  logic               seq_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      exp_valid_q     <= '0;
      exp_kind_q      <= '0;
      exp_number_q    <= '0;
      exp_value_q     <= '0;
      pass_done_q     <= '0;
      pass_feedback_q <= '0;
      cfg_valid_q     <= 1'b0;
      cfg_bank_q      <= 1'b0;
      cfg_address_q   <= '0;
      cfg_entry_q     <= '0;
      seq_start_q     <= 1'b0;
    end else begin
      exp_valid_q     <= exp_valid;
      exp_kind_q      <= exp_kind;
      exp_number_q    <= exp_number;
      exp_value_q     <= exp_value;
      pass_done_q     <= pass_done;
      pass_feedback_q <= pass_feedback;
      cfg_valid_q     <= cfg_valid;
      cfg_bank_q      <= cfg_bank;
      cfg_address_q   <= cfg_address;
      cfg_entry_q     <= cfg_entry;
      seq_start_q     <= seq_start;
    end
  end

  // ----------------------------------------------------------------
  // Export buffers
  // ----------------------------------------------------------------

  logic [LANES-1:0] head_valid;
  logic [1:0]       head_kind   [LANES];
  logic [8:0]       head_number [LANES];
  logic [LANES-1:0] head_value;
  logic [LANES-1:0] stored_empty;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] head_export;
  logic [LANES-1:0] mark_take;
  logic [LANES-1:0] end_take;

  logic [LANES-1:0] request [BANKS];
  logic [LANES-1:0] grant   [BANKS];
  logic [1:0]       grant_lane  [BANKS];
  logic [BANKS-1:0] grant_valid;
  logic [BANKS-1:0] table_write;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cpe_export_buffer u_buffer (
      .clk            (clk),
      .reset          (reset),
      .arrival_valid  (exp_valid_q[k]),
      .arrival_kind   (exp_kind_q[2*k +: 2]),
      .arrival_number (exp_number_q[9*k +: 9]),
      .arrival_value  (exp_value_q[k]),
      .head_valid     (head_valid[k]),
      .head_kind      (head_kind[k]),
      .head_number    (head_number[k]),
      .head_value     (head_value[k]),
      .pop            (pop[k]),
      .stored_empty   (stored_empty[k])
    );

    // Tokens leave the head without a lookup. An unused kind code is
    // dropped the same way.
    assign head_export[k] = head_valid[k] && (head_kind[k] == EXP_EXPORT);
    assign mark_take[k]   = head_valid[k] && (head_kind[k] == EXP_MARK);
    assign end_take[k]    = head_valid[k] && (head_kind[k] == EXP_END);
    assign pop[k]         = (head_valid[k] && !head_export[k]) || grant[0][k] || grant[1][k];
  end

  // ----------------------------------------------------------------
  // Bank arbitration and table SRAMs
  // ----------------------------------------------------------------

  logic [7:0]  sram_address [BANKS];
  logic [63:0] table_entry  [BANKS];
  logic [BANKS-1:0] sram_enable;
  logic [BANKS-1:0] lookup_value;

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    assign table_write[j] = cfg_valid_q && (cfg_bank_q == 1'(j));

    // A table write holds the bank for its cycle, and the export waits.
    for (genvar k = 0; k < LANES; k++) begin : g_request
      assign request[j][k] = head_export[k] && (head_number[k][0] == 1'(j)) && !table_write[j];
    end

    cpe_bank_arbiter u_arbiter (
      .clk         (clk),
      .reset       (reset),
      .request     (request[j]),
      .grant       (grant[j]),
      .grant_lane  (grant_lane[j]),
      .grant_valid (grant_valid[j])
    );

    assign sram_enable[j]  = table_write[j] || grant_valid[j];
    assign sram_address[j] = table_write[j] ? cfg_address_q : head_number[grant_lane[j]][8:1];
    assign lookup_value[j] = head_value[grant_lane[j]];

    cpe_sram_256x64 u_table (
      .clk        (clk),
      .enable     (sram_enable[j]),
      .write      (table_write[j]),
      .address    (sram_address[j]),
      .write_data (cfg_entry_q),
      .read_data  (table_entry[j])
    );
  end

  // ----------------------------------------------------------------
  // Lookup stage
  // ----------------------------------------------------------------

  // The release rides in the lookup pipeline at the same depth as a
  // lookup, so it leaves behind every import granted before it.
  logic [BANKS-1:0] lookup_valid_q;
  logic [BANKS-1:0] lookup_value_q;
  logic             release_q;
  logic             release_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_q <= '0;
      lookup_value_q <= '0;
      release_q      <= 1'b0;
    end else begin
      lookup_valid_q <= grant_valid;
      lookup_value_q <= lookup_value;
      release_q      <= release_now;
    end
  end

  // ----------------------------------------------------------------
  // Import output registers
  // ----------------------------------------------------------------

  logic [2*LANES-1:0] import_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_import
    for (genvar j = 0; j < BANKS; j++) begin : g_bank
      assign import_valid[2*k+j] = lookup_valid_q[j] && table_entry[j][11*k+10];

      always_ff @(posedge clk) begin
        if (reset) begin
          imp_valid[2*k+j]           <= 1'b0;
          imp_slot[20*k+10*j +: 10]  <= '0;
          imp_value[2*k+j]           <= 1'b0;
        end else begin
          imp_valid[2*k+j]           <= import_valid[2*k+j];
          imp_slot[20*k+10*j +: 10]  <= {SLOT_BITS{import_valid[2*k+j]}} & table_entry[j][11*k +: 10];
          imp_value[2*k+j]           <= import_valid[2*k+j] && lookup_value_q[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      exp_credit <= '0;
    else
      exp_credit <= pop;
  end

  // Each lane's release leaves from a flop of its own beside its pin.
  // Synthesis splits a kept vector into bits without the attribute and
  // then merges the four equal bits, so each bit is a block of its own.
  for (genvar k = 0; k < LANES; k++) begin : g_release
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        bar_release[k] <= 1'b0;
      else
        bar_release[k] <= release_q;
    end
  end

  // ----------------------------------------------------------------
  // Pass control
  // ----------------------------------------------------------------

  logic pipe_empty;

  assign pipe_empty = (lookup_valid_q == '0) && (imp_valid == '0) && !release_q && (bar_release == '0);

  cpe_pass_control u_pass_control (
    .clk           (clk),
    .reset         (reset),
    .seq_start     (seq_start_q),
    .pass_done     (pass_done_q),
    .pass_feedback (pass_feedback_q),
    .mark_take     (mark_take),
    .end_take      (end_take),
    .pipe_empty    (pipe_empty),
    .release_now   (release_now),
    .seq_pass      (seq_pass),
    .seq_final     (seq_final),
    .seq_nonconv   (seq_nonconv),
    .seq_idle      (seq_idle)
  );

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

  // Nothing is granted in the cycle of a release, because every lane
  // then holds a mark or has ended.
  release_alone: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    !release_now ||
    (grant_valid == '0));

  // Both pipeline checks skip the two edges after a reset, which
  // empties the pipeline under them.
  release_depth: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    $past(reset) || $past(reset, 2) ||
    ((bar_release == '1) == $past(release_now, 2)));

  table_write_idle: assert property (@(posedge clk) disable iff (!checks_armed || reset)
    !cfg_valid_q ||
    ((head_valid == '0) && (lookup_valid_q == '0)));

  for (genvar k = 0; k < LANES; k++) begin : g_check_lane
    known_kind: assert property (@(posedge clk) disable iff (!checks_armed || reset)
      !(exp_valid_q[k] && exp_kind_q[2*k +: 2] == 2'd3));

    for (genvar j = 0; j < BANKS; j++) begin : g_check_bank
      // An export that finds its buffer empty and its bank free is
      // looked up at the next edge.
      flow_through_lookup: assert property (@(posedge clk) disable iff (!checks_armed || reset)
        !(exp_valid_q[k] && stored_empty[k] && exp_kind_q[2*k +: 2] == EXP_EXPORT &&
          exp_number_q[9*k] == 1'(j) && !table_write[j] &&
          (request[j] & ~(LANES'(1) << k)) == '0) ||
        (grant[j][k] && sram_enable[j] && sram_address[j] == exp_number_q[9*k+1 +: 8]));

      // Lane k as destination: the import leaves two edges after the grant.
      lookup_depth: assert property (@(posedge clk) disable iff (!checks_armed || reset)
        $past(reset) || $past(reset, 2) ||
        (imp_valid[2*k+j] == ($past(grant_valid[j], 2) && $past(table_entry[j][11*k+10]))));
    end
  end

endmodule
