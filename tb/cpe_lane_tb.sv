// ------------------------------------------------------------------
// cpe_lane_tb.sv
// Lane bench for barrier releases at its ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module cpe_lane_tb;

  import cpe_pkg::*;

  localparam int RESET_CYCLES = 6;
  localparam int WAIT_LIMIT   = 200;
  localparam int HOLD_CYCLES  = 8;
  localparam int RUN_LIMIT    = 2000;

  // ----------------------------------------------------------------
  // Program slots and numbers
  // ----------------------------------------------------------------
  localparam int SOURCE_0        = 0;
  localparam int SOURCE_1        = 1;
  localparam int SOURCE_2        = 2;
  localparam int NET_INVERTED    = 192;
  localparam int NET_BUFFERED    = 193;
  localparam int NET_AND         = 194;
  localparam int NET_XOR         = 195;
  localparam int NET_CLOCK       = 196;

  localparam int EXPORT_INVERTED = 5;
  localparam int EXPORT_AND      = 6;
  localparam int EXPORT_XOR      = 7;
  localparam int CLOCK_BUFFERED  = 3;
  localparam int CLOCK_MARKED    = 4;

  // ----------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------
  logic                 clk         = 1'b0;
  logic                 rst_n       = 1'b0;
  logic                 dist_valid  = 1'b0;
  logic [2:0]           dist_kind   = '0;
  logic [DIST_BITS-1:0] dist_data   = '0;
  logic                 exp_valid;
  logic [1:0]           exp_kind;
  logic [8:0]           exp_number;
  logic                 exp_value;
  logic                 exp_credit  = 1'b0;
  logic                 bar_release = 1'b0;
  logic                 pass_done;
  logic                 pass_feedback;
  logic [3:0]           dck_valid;
  logic [27:0]          dck_clock;
  logic [3:0]           dck_value;
  logic [1:0]           scan_out;

  cpe_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .dist_valid    (dist_valid),
    .dist_kind     (dist_kind),
    .dist_data     (dist_data),
    .exp_valid     (exp_valid),
    .exp_kind      (exp_kind),
    .exp_number    (exp_number),
    .exp_value     (exp_value),
    .exp_credit    (exp_credit),
    .imp_valid     (2'b00),
    .imp_slot      (20'd0),
    .imp_value     (2'b00),
    .bar_release   (bar_release),
    .pass_done     (pass_done),
    .pass_feedback (pass_feedback),
    .dck_valid     (dck_valid),
    .dck_clock     (dck_clock),
    .dck_value     (dck_value)
  );

  always #1 clk = ~clk;

  // ================================================================
  // Cycle step
  // ================================================================
  // One thread samples the outputs and drives the inputs at the
  // falling edge, so no simulator's event order can shift a sample.
  int          cycle = 0;
  logic [11:0] beats [$];
  int          clock_cycle  [DERIVED_CLOCKS];
  logic        clock_value  [DERIVED_CLOCKS];
  int          clock_writes [DERIVED_CLOCKS];
  int          release_cycle;
  int          passes;
  int          feedbacks;

  // The run ends only at the end of the time step under Verilator, so
  // the thread stops here to keep later checks from printing.
  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    wait (1'b0);
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    if (cycle > RUN_LIMIT)
      fail($sformatf("watchdog: the sequence ran past %0d cycles", RUN_LIMIT));

    if (bar_release)
      release_cycle = cycle;

    if (exp_valid === 1'b1)
      beats.push_back({exp_kind, exp_number, exp_value});

    for (int i = 0; i < 4; i++) begin
      if (dck_valid[i] === 1'b1) begin
        clock_cycle[dck_clock[7 * i +: 7]]  = cycle;
        clock_value[dck_clock[7 * i +: 7]]  = dck_value[i];
        clock_writes[dck_clock[7 * i +: 7]] = clock_writes[dck_clock[7 * i +: 7]] + 1;
      end
    end

    if (pass_done === 1'b1) begin
      passes++;
      if (pass_feedback !== 1'b0)
        feedbacks++;
    end

    // The exchange side returns each credit on the edge after the beat.
    exp_credit  = exp_valid;
    dist_valid  = 1'b0;
    dist_kind   = '0;
    dist_data   = '0;
    bar_release = 1'b0;
  endtask

  task automatic clear_records();
    beats.delete();
    for (int n = 0; n < DERIVED_CLOCKS; n++) begin
      clock_cycle[n]  = -1;
      clock_value[n]  = 1'b0;
      clock_writes[n] = 0;
    end
    release_cycle = -1;
    passes        = 0;
    feedbacks     = 0;
  endtask

  function automatic int mark_count();
    int marks = 0;
    foreach (beats[k])
      marks += int'(beats[k][11:10] == EXP_MARK);
    return marks;
  endfunction

  // ================================================================
  // Distribution beats
  // ================================================================
  function automatic logic [63:0] evaluation(logic [3:0] opcode, int a, int b, int destination,
                                             bit export_flag = 0, int number = 0,
                                             bit clock_flag = 0, int clock = 0, bit mark = 0);
    logic [63:0] fields = '0;
    fields[3:0]   = opcode;
    fields[13:4]  = 10'(a);
    fields[23:14] = 10'(b);
    fields[43:34] = 10'(destination);
    fields[44]    = export_flag;
    fields[53:45] = 9'(number);
    fields[54]    = clock_flag;
    fields[61:55] = 7'(clock);
    fields[63]    = mark;
    return fields;
  endfunction

  task automatic send(logic [2:0] kind, logic [DIST_BITS-1:0] payload);
    dist_valid = 1'b1;
    dist_kind  = kind;
    dist_data  = payload;
    tick();
  endtask

  task automatic send_netlist(bit sram, int address, logic [63:0] upper, logic [63:0] lower);
    send(DIST_NETLIST, {sram, 8'(address), upper, lower});
  endtask

  task automatic send_sources(bit value_0, bit value_1, bit value_2);
    logic [DIST_BITS-1:0] payload = '0;
    payload[131:128]       = 4'd0;
    payload[64 + SOURCE_0] = 1'b1;
    payload[64 + SOURCE_1] = 1'b1;
    payload[64 + SOURCE_2] = 1'b1;
    payload[SOURCE_0]      = value_0;
    payload[SOURCE_1]      = value_1;
    payload[SOURCE_2]      = value_2;
    send(DIST_VALUES, payload);
  endtask

  task automatic pulse_release();
    bar_release = 1'b1;
    tick();
  endtask

  // ================================================================
  // Checks
  // ================================================================
  function automatic logic [11:0] beat(logic [1:0] kind, int number = 0, bit value = 0);
    return {kind, 9'(number), value};
  endfunction

  task automatic wait_pass(string point);
    int waited = 0;
    while (!(passes > 0 && beats.size() > 0 && beats[$][11:10] == EXP_END)) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("%s: no pass_done and end token within %0d cycles", point, WAIT_LIMIT));
    end
    repeat (HOLD_CYCLES) tick();
  endtask

  task automatic check_stream(string point, logic [11:0] expected [$], bit skip_marks);
    logic [11:0] seen [$];
    string       text = "";
    foreach (beats[k])
      if (!(skip_marks && beats[k][11:10] == EXP_MARK))
        seen.push_back(beats[k]);
    foreach (seen[k])
      text = {text, $sformatf(" %0d/%0d/%0d", seen[k][11:10], seen[k][9:1], seen[k][0])};
    if (seen != expected)
      fail($sformatf("%s: export port gave kind/number/value%s", point, text));
  endtask

  task automatic check_clock(string point, int clock, bit value);
    if (clock_writes[clock] != 1)
      fail($sformatf("%s: derived clock %0d written %0d times", point, clock, clock_writes[clock]));
    if (clock_value[clock] !== value)
      fail($sformatf("%s: derived clock %0d is %b, not %b", point, clock, clock_value[clock], value));
  endtask

  task automatic check_pass(string point);
    if (passes != 1)
      fail($sformatf("%s: %0d pass_done pulses", point, passes));
    if (feedbacks != 0)
      fail($sformatf("%s: pass_feedback set without a feedback net", point));
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    int waited;

    clear_records();
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    // Program of two bundles, bundle 1 marked
    send_netlist(0, 0, evaluation(OP_BUF, SOURCE_0, 0, NET_BUFFERED, 0, 0, 1, CLOCK_BUFFERED),
                       evaluation(OP_INV, SOURCE_1, 0, NET_INVERTED, 1, EXPORT_INVERTED));
    send_netlist(1, 0, '0, '0);
    send_netlist(0, 1, evaluation(OP_XOR, NET_INVERTED, SOURCE_1, NET_XOR, 1, EXPORT_XOR),
                       evaluation(OP_AND, SOURCE_0, SOURCE_2, NET_AND, 1, EXPORT_AND, 0, 0, 1));
    send_netlist(1, 1, '0, evaluation(OP_INV, NET_BUFFERED, 0, NET_CLOCK, 0, 0, 1, CLOCK_MARKED));
    send(DIST_PROGRAM, DIST_BITS'(2));
    send_sources(1, 0, 1);
    repeat (4) tick();

    // ----------------------------------------------------------------
    // Early release
    // ----------------------------------------------------------------
    // Two releases follow PASS in the next two cycles, so that one is
    // left over for the next PASS to clear.
    clear_records();
    send(DIST_PASS, '0);
    pulse_release();
    pulse_release();
    wait_pass("early release");

    check_pass("early release");
    check_stream("early release", '{beat(EXP_EXPORT, EXPORT_INVERTED, 1), beat(EXP_EXPORT, EXPORT_AND, 1),
                                    beat(EXP_EXPORT, EXPORT_XOR, 1), beat(EXP_END)}, 1);
    check_clock("early release", CLOCK_BUFFERED, 1);
    check_clock("early release", CLOCK_MARKED, 0);
    if (clock_cycle[CLOCK_MARKED] != clock_cycle[CLOCK_BUFFERED] + 1)
      fail($sformatf("early release: marked bundle left W %0d cycles after bundle 0, not 1",
                     clock_cycle[CLOCK_MARKED] - clock_cycle[CLOCK_BUFFERED]));
    $display("bench early release: bundle 1 issued on the counted release, %0d mark tokens",
             mark_count());

    send(DIST_COMMIT, '0);
    repeat (4) tick();

    // ----------------------------------------------------------------
    // Release after the mark token
    // ----------------------------------------------------------------
    clear_records();
    send_sources(0, 1, 1);
    send(DIST_PASS, '0);

    waited = 0;
    while (mark_count() == 0 && clock_writes[CLOCK_MARKED] == 0 && passes == 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("release after mark: no mark token within %0d cycles", WAIT_LIMIT));
    end
    repeat (HOLD_CYCLES) tick();
    if (clock_writes[CLOCK_MARKED] != 0 || passes != 0)
      fail("release after mark: marked bundle issued before its release, so the last pass's count was kept");
    if (mark_count() != 1)
      fail($sformatf("release after mark: %0d mark tokens", mark_count()));

    pulse_release();
    wait_pass("release after mark");

    check_pass("release after mark");
    check_stream("release after mark", '{beat(EXP_EXPORT, EXPORT_INVERTED, 0), beat(EXP_MARK),
                                         beat(EXP_EXPORT, EXPORT_AND, 0), beat(EXP_END)}, 0);
    check_clock("release after mark", CLOCK_BUFFERED, 0);
    check_clock("release after mark", CLOCK_MARKED, 1);
    if (clock_cycle[CLOCK_MARKED] <= release_cycle)
      fail("release after mark: marked bundle left W before its release reached the pin");
    $display("bench release after mark: bundle 1 left W %0d cycles after the release",
             clock_cycle[CLOCK_MARKED] - release_cycle);

    send(DIST_COMMIT, '0);
    repeat (4) tick();
    if (beats.size() != 4)
      fail($sformatf("%0d beats on the export port after the last pass", beats.size() - 4));

    $display("BENCH PASS");
    $finish;
  end

endmodule
