// ------------------------------------------------------------------
// cpe_lane.sv
// Evaluation lane partition
// ------------------------------------------------------------------

module cpe_lane
  import cpe_pkg::*;
#(
  // Set from the first synthesis: 384 slots bring the placed block
  // nearest its planned size, and every workload case fits.
  parameter int VALUE_DEPTH = 384
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  input  logic                 dist_valid,
  input  logic [2:0]           dist_kind,
  input  logic [DIST_BITS-1:0] dist_data,

  output logic                 exp_valid,
  output logic [1:0]           exp_kind,
  output logic [8:0]           exp_number,
  output logic                 exp_value,
  input  logic                 exp_credit,

  input  logic [1:0]           imp_valid,
  input  logic [19:0]          imp_slot,
  input  logic [1:0]           imp_value,

  input  logic                 bar_release,
  output logic                 pass_done,
  output logic                 pass_feedback,

  output logic [3:0]           dck_valid,
  output logic [27:0]          dck_clock,
  output logic [3:0]           dck_value
);

  localparam int GROUPS      = (VALUE_DEPTH + 63) / 64;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_COUNT = $clog2(QUEUE_DEPTH + 5 + 1);

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // ================================================================
  // Port registers
  // ================================================================
  logic                 reset;
  logic                 dist_valid_q;
  logic [2:0]           dist_kind_q;
  logic [DIST_BITS-1:0] dist_data_q;
  logic                 exp_credit_q;
  logic [1:0]           imp_valid_q;
  logic [19:0]          imp_slot_q;
  logic [1:0]           imp_value_q;
  logic                 bar_release_q;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dist_valid_q  <= 1'b0;
      exp_credit_q  <= 1'b0;
      imp_valid_q   <= 2'b00;
      bar_release_q <= 1'b0;
    end else begin
      dist_valid_q  <= dist_valid;
      exp_credit_q  <= exp_credit;
      imp_valid_q   <= imp_valid;
      bar_release_q <= bar_release;
    end
  end

  // Payload flops hold data only and are qualified by the valid flops.
  always_ff @(posedge clk) begin
    dist_kind_q <= dist_kind;
    dist_data_q <= dist_data;
    imp_slot_q  <= imp_slot;
    imp_value_q <= imp_value;
  end

  // Beat decode
  logic values_beat;
  logic netlist_beat;
  logic divider_beat;
  logic program_beat;
  logic pass_beat;
  logic commit_beat;

  assign values_beat  = dist_valid_q & (dist_kind_q == DIST_VALUES);
  assign netlist_beat = dist_valid_q & (dist_kind_q == DIST_NETLIST);
  assign divider_beat = dist_valid_q & (dist_kind_q == DIST_DIVIDER);
  assign program_beat = dist_valid_q & (dist_kind_q == DIST_PROGRAM);
  assign pass_beat    = dist_valid_q & (dist_kind_q == DIST_PASS);
  assign commit_beat  = dist_valid_q & (dist_kind_q == DIST_COMMIT);

  // ================================================================
  // Program state
  // ================================================================
  logic [8:0] bundle_count;
  logic       initialising;

  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_count <= 9'd0;
      initialising <= 1'b1;
    end else if (program_beat) begin
      bundle_count <= dist_data_q[8:0];
      initialising <= 1'b1;
    end else if (commit_beat) begin
      initialising <= 1'b0;
    end
  end

  // ================================================================
  // Pass control and fetch (F)
  // ================================================================
  logic                   pass_running;
  logic                   end_pending;
  logic                   feedback_flag;
  logic [8:0]             fetch_next;
  logic                   fetch_complete;
  logic                   fetch_fire;
  logic                   drained;
  logic                   token_space;
  logic                   mark_token;
  logic                   end_token;
  logic                   mark_sent;
  logic [8:0]             release_credit;
  logic                   release_ready;
  logic                   w_feedback_change;

  logic                   d_valid;
  logic [7:0]             d_index;
  logic                   d_mark;
  logic                   d_issue;
  logic                   d_hold;
  logic                   e_valid;
  logic [2:0]             d_export_count;
  logic [2:0]             e_export_count;
  logic [2:0]             w_export_count;
  logic [QUEUE_COUNT-1:0] queue_occupancy;
  logic                   issue_space;

  assign fetch_complete = (fetch_next == bundle_count);
  assign fetch_fire     = pass_running & ~fetch_complete & ~d_hold;
  assign drained        = fetch_complete & ~d_valid & ~e_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_running  <= 1'b0;
      end_pending   <= 1'b0;
      feedback_flag <= 1'b0;
      fetch_next    <= 9'd0;
    end else if (pass_beat) begin
      pass_running  <= 1'b1;
      end_pending   <= 1'b1;
      feedback_flag <= 1'b0;
      fetch_next    <= 9'd0;
    end else begin
      if (pass_running & drained) begin
        pass_running <= 1'b0;
      end
      if (end_token) begin
        end_pending <= 1'b0;
      end
      if (w_feedback_change) begin
        feedback_flag <= 1'b1;
      end
      if (fetch_fire) begin
        fetch_next <= fetch_next + 9'd1;
      end
    end
  end

  // ================================================================
  // Netlist SRAMs
  // ================================================================
  // The macros' read registers hold the bundle in D. A held bundle is
  // read again from its own address, so the SRAMs stay enabled for the
  // whole pass.
  logic [1:0]        sram_write;
  logic [1:0]        sram_enable;
  logic [7:0]        sram_address;
  logic [1:0][127:0] sram_data;

  assign sram_write[0]  = netlist_beat & ~dist_data_q[136];
  assign sram_write[1]  = netlist_beat & dist_data_q[136];
  assign sram_enable[0] = sram_write[0] | pass_running;
  assign sram_enable[1] = sram_write[1] | pass_running;

  always_comb begin
    if (netlist_beat) begin
      sram_address = dist_data_q[135:128];
    end else if (d_hold) begin
      sram_address = d_index;
    end else begin
      sram_address = fetch_next[7:0];
    end
  end

  cpe_sram_256x128 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (dist_data_q[127:0]),
    .read_data  (sram_data[0])
  );

  cpe_sram_256x128 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (dist_data_q[127:0]),
    .read_data  (sram_data[1])
  );

  // ================================================================
  // Decode (D)
  // ================================================================
  logic [3:0][63:0]      d_eval;
  logic [3:0][3:0]       d_opcode;
  logic [3:0][2:0][9:0]  d_source;
  logic [3:0][9:0]       d_destination;
  logic [3:0]            d_write;
  logic [3:0]            d_export;
  logic [3:0][8:0]       d_number;
  logic [3:0]            d_clock_flag;
  logic [3:0][6:0]       d_clock;
  logic [3:0]            d_feedback;

  assign d_eval = {sram_data[1], sram_data[0]};
  assign d_mark = d_eval[0][63];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      d_opcode[i]      = d_eval[i][3:0];
      d_source[i][0]   = d_eval[i][13:4];
      d_source[i][1]   = d_eval[i][23:14];
      d_source[i][2]   = d_eval[i][33:24];
      d_destination[i] = d_eval[i][43:34];
      d_export[i]      = d_eval[i][44];
      d_number[i]      = d_eval[i][53:45];
      d_clock_flag[i]  = d_eval[i][54];
      d_clock[i]       = d_eval[i][61:55];
      d_feedback[i]    = d_eval[i][62];
      d_write[i]       = (d_opcode[i] >= OP_BUF) & (d_opcode[i] <= OP_DIV);
    end
  end

  // Source predecode and bypass compare
  logic [3:0][9:0]             e_destination;
  logic [3:0]                  e_write;
  logic [3:0][2:0][7:0]        d_low;
  logic [3:0][2:0][7:0]        d_middle;
  logic [3:0][2:0][GROUPS-1:0] d_group;
  logic [3:0][2:0][3:0]        d_bypass;

  for (genvar i = 0; i < 4; i++) begin : gen_decode
    for (genvar s = 0; s < 3; s++) begin : gen_source
      cpe_source_decode #(
        .GROUPS (GROUPS)
      ) u_decode (
        .address       (d_source[i][s]),
        .e_destination (e_destination),
        .e_write       (e_write),
        .low           (d_low[i][s]),
        .middle        (d_middle[i][s]),
        .group         (d_group[i][s]),
        .bypass        (d_bypass[i][s])
      );
    end
  end

  // ----------------------------------------------------------------
  // Issue rule
  // ----------------------------------------------------------------
  // Every export flag in D, E and W holds a queue entry until its
  // bundle has passed W, so the queue cannot overflow.
  assign d_export_count = 3'(d_export[0]) + 3'(d_export[1]) + 3'(d_export[2]) + 3'(d_export[3]);

  assign issue_space = (queue_occupancy + QUEUE_COUNT'(e_export_count) + QUEUE_COUNT'(w_export_count)
                        + QUEUE_COUNT'(d_export_count)) <= QUEUE_COUNT'(QUEUE_DEPTH);

  // A release counts as soon as its port register is set.
  assign release_ready = (release_credit != 9'd0) | bar_release_q;

  assign d_issue = d_valid & issue_space & (~d_mark | release_ready);
  assign d_hold  = d_valid & ~d_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (fetch_fire) begin
      d_valid <= 1'b1;
    end else if (d_issue) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_fire) begin
      d_index <= fetch_next[7:0];
    end
  end

  // ----------------------------------------------------------------
  // Barrier releases
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset | pass_beat) begin
      release_credit <= 9'd0;
    end else begin
      release_credit <= release_credit + 9'(bar_release_q) - 9'(d_issue & d_mark);
    end
  end

  // ----------------------------------------------------------------
  // Mark and end tokens
  // ----------------------------------------------------------------
  // A token joins the queue on the edge where the bundle before it
  // leaves W, behind that bundle's exports.
  assign token_space = (queue_occupancy + QUEUE_COUNT'(w_export_count)) < QUEUE_COUNT'(QUEUE_DEPTH);
  assign mark_token  = d_valid & d_mark & ~mark_sent & ~e_valid & token_space;
  assign end_token   = end_pending & drained & token_space;

  always_ff @(posedge clk) begin
    if (reset | pass_beat) begin
      mark_sent <= 1'b0;
    end else if (mark_token) begin
      mark_sent <= 1'b1;
    end else if (d_issue) begin
      mark_sent <= 1'b0;
    end
  end

  // ================================================================
  // Evaluate (E)
  // ================================================================
  logic [3:0][3:0]             e_opcode;
  logic [3:0][2:0][7:0]        e_low;
  logic [3:0][2:0][7:0]        e_middle;
  logic [3:0][2:0][GROUPS-1:0] e_group;
  logic [3:0][2:0][3:0]        e_bypass;
  logic [3:0]                  e_export;
  logic [3:0][8:0]             e_number;
  logic [3:0]                  e_clock_flag;
  logic [3:0][6:0]             e_clock;
  logic [3:0]                  e_feedback;

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid  <= 1'b0;
      e_write  <= 4'd0;
      e_export <= 4'd0;
    end else begin
      e_valid  <= d_issue;
      e_write  <= d_write & {4{d_issue}};
      e_export <= d_export & {4{d_issue}};
    end
  end

  always_ff @(posedge clk) begin
    e_opcode      <= d_opcode;
    e_low         <= d_low;
    e_middle      <= d_middle;
    e_group       <= d_group;
    e_bypass      <= d_bypass;
    e_destination <= d_destination;
    e_number      <= d_number;
    e_clock_flag  <= d_clock_flag;
    e_clock       <= d_clock;
    e_feedback    <= d_feedback;
  end

  assign e_export_count = 3'(e_export[0]) + 3'(e_export[1]) + 3'(e_export[2]) + 3'(e_export[3]);

  // Value-file read ports, three for each evaluation
  logic [11:0][7:0]        read_low;
  logic [11:0][7:0]        read_middle;
  logic [11:0][GROUPS-1:0] read_group;
  logic [11:0]             read_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 3; s++) begin
        read_low[3 * i + s]    = e_low[i][s];
        read_middle[3 * i + s] = e_middle[i][s];
        read_group[3 * i + s]  = e_group[i][s];
      end
    end
  end

  // Evaluators
  logic [3:0]      w_result;
  logic [3:0]      e_result;
  logic [3:0]      latch_state;
  logic [3:0][7:0] divider_count;
  logic [3:0]      divider_terminal;
  logic [3:0]      divider_output;
  logic [3:0]      divider_last;
  logic [3:0]      latch_write;
  logic [3:0]      divider_write;
  logic [3:0][7:0] next_count;
  logic [3:0]      next_output;
  logic [3:0]      next_last;
  logic [3:0][7:0] state_low;
  logic [3:0][7:0] state_middle;

  for (genvar i = 0; i < 4; i++) begin : gen_eval
    cpe_evaluator u_evaluator (
      .valid            (e_write[i]),
      .opcode           (e_opcode[i]),
      .initialising     (initialising),
      .file_value       (read_value[3 * i +: 3]),
      .bypass           (e_bypass[i]),
      .bypass_value     (w_result),
      .latch_state      (latch_state[i]),
      .divider_count    (divider_count[i]),
      .divider_terminal (divider_terminal[i]),
      .divider_output   (divider_output[i]),
      .divider_last     (divider_last[i]),
      .result           (e_result[i]),
      .latch_write      (latch_write[i]),
      .divider_write    (divider_write[i]),
      .next_count       (next_count[i]),
      .next_output      (next_output[i]),
      .next_last        (next_last[i])
    );

    assign state_low[i]    = e_low[i][2];
    assign state_middle[i] = e_middle[i][2];
  end

  // Latch and divider state
  cpe_state_file u_state (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .clear            (program_beat),
    .commit           (commit_beat),
    .ratio_write      (divider_beat),
    .ratio_number     (dist_data_q[132:128]),
    .ratio_value      (dist_data_q[7:0]),
    .select_low       (state_low),
    .select_middle    (state_middle),
    .latch_state      (latch_state),
    .divider_count    (divider_count),
    .divider_terminal (divider_terminal),
    .divider_output   (divider_output),
    .divider_last     (divider_last),
    .latch_write      (latch_write),
    .latch_value      (e_result),
    .divider_write    (divider_write),
    .count_value      (next_count),
    .output_value     (next_output),
    .last_value       (next_last)
  );

  // ================================================================
  // Write back (W)
  // ================================================================
  logic [3:0]      w_write;
  logic [3:0]      w_export;
  logic [3:0][9:0] w_destination;
  logic [3:0][8:0] w_number;
  logic [3:0]      w_clock_flag;
  logic [3:0][6:0] w_clock;
  logic [3:0]      w_feedback;
  logic [3:0]      w_old_value;
  logic [3:0]      w_change;
  logic [3:0]      w_export_push;

  // Result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      w_write  <= 4'd0;
      w_export <= 4'd0;
    end else begin
      w_write  <= e_write;
      w_export <= e_export;
    end
  end

  always_ff @(posedge clk) begin
    w_result      <= e_result;
    w_destination <= e_destination;
    w_number      <= e_number;
    w_clock_flag  <= e_clock_flag;
    w_clock       <= e_clock;
    w_feedback    <= e_feedback;
  end

  assign w_export_count = 3'(w_export[0]) + 3'(w_export[1]) + 3'(w_export[2]) + 3'(w_export[3]);

  // Value file
  logic [1:0][9:0] import_slot;

  assign import_slot[0] = imp_slot_q[9:0];
  assign import_slot[1] = imp_slot_q[19:10];

  cpe_value_file #(
    .VALUE_DEPTH (VALUE_DEPTH)
  ) u_values (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .read_low       (read_low),
    .read_middle    (read_middle),
    .read_group     (read_group),
    .read_value     (read_value),
    .eval_write     (w_write),
    .eval_slot      (w_destination),
    .eval_value     (w_result),
    .eval_old_value (w_old_value),
    .import_write   (imp_valid_q),
    .import_slot    (import_slot),
    .import_value   (imp_value_q),
    .group_write    (values_beat),
    .group_number   (dist_data_q[131:128]),
    .group_mask     (dist_data_q[127:64]),
    .group_values   (dist_data_q[63:0]),
    .clear          (program_beat)
  );

  // Transitions
  assign w_change          = w_write & (w_result ^ w_old_value);
  assign w_export_push     = w_change & w_export;
  assign w_feedback_change = |(w_change & w_feedback);

  // ================================================================
  // Export queue
  // ================================================================
  logic [4:0]      push_valid;
  logic [4:0][1:0] push_kind;
  logic [4:0][8:0] push_number;
  logic [4:0]      push_value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_valid[i]  = w_export_push[i];
      push_kind[i]   = EXP_EXPORT;
      push_number[i] = w_number[i];
      push_value[i]  = w_result[i];
    end
    push_valid[4]  = mark_token | end_token;
    push_kind[4]   = mark_token ? EXP_MARK : EXP_END;
    push_number[4] = 9'd0;
    push_value[4]  = 1'b0;
  end

  cpe_export_queue #(
    .DEPTH  (QUEUE_DEPTH),
    .PUSHES (5)
  ) u_queue (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (push_valid),
    .push_kind     (push_kind),
    .push_number   (push_number),
    .push_value    (push_value),
    .occupancy     (queue_occupancy),
    .credit_return (exp_credit_q),
    .exp_valid     (exp_valid),
    .exp_kind      (exp_kind),
    .exp_number    (exp_number),
    .exp_value     (exp_value)
  );

  // ================================================================
  // Pass status and derived-clock registers
  // ================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done     <= 1'b0;
      pass_feedback <= 1'b0;
    end else begin
      pass_done     <= pass_running & drained;
      pass_feedback <= pass_running & drained & (feedback_flag | w_feedback_change);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset) begin
        dck_valid[i]          <= 1'b0;
        dck_clock[7 * i +: 7] <= 7'd0;
        dck_value[i]          <= 1'b0;
      end else begin
        dck_valid[i] <= w_write[i] & w_clock_flag[i];
        if (w_write[i] & w_clock_flag[i]) begin
          dck_clock[7 * i +: 7] <= w_clock[i];
          dck_value[i]          <= w_result[i];
        end
      end
    end
  end

  // ================================================================
  // Assertions
  // ================================================================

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
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(d_issue && d_mark) || release_ready)
        else $error("marked bundle entered E without its release");
      assert (!pass_beat || (!pass_running && !end_pending && !d_valid && !e_valid))
        else $error("PASS while a pass is running");
      assert (!(netlist_beat || program_beat || values_beat || divider_beat || commit_beat) || !pass_running)
        else $error("configuration beat during a pass");
    end
  end

endmodule
