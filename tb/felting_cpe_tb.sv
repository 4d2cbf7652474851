// ------------------------------------------------------------------
// felting_cpe_tb.sv
// Self-checking top-level testbench of Felting-CPE
// ------------------------------------------------------------------

`timescale 1ns/1ps

module felting_cpe_tb;

  // ----------------------------------------------------------------
  // Stream entry codes, shared with tests/make_cases.py
  // ----------------------------------------------------------------
  localparam int KIND_BEAT     = 1;
  localparam int KIND_IDLE     = 2;
  localparam int KIND_RESET    = 3;
  localparam int KIND_END      = 4;

  localparam int EDGE_KEEP     = 0;
  localparam int EDGE_HIGH     = 1;
  localparam int EDGE_RANDOM   = 2;
  localparam int EDGE_TOGGLE   = 3;
  localparam int EDGE_LOW      = 4;

  localparam int STREAM_DEPTH  = 8192;
  localparam int EXPECT_DEPTH  = 1024;
  localparam int STALL_LIMIT   = 20000;
  localparam int RUN_LIMIT     = 400000;
  localparam int READY_LIMIT   = 9;
  localparam int LINGER        = 100;
  localparam int ERROR_LIMIT   = 4;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic         clk          = 1'b0;
  logic         rst_n;
  logic         stim_valid   = 1'b0;
  logic         stim_ready;
  logic [255:0] stim_data;
  logic         edge_valid;
  logic         edge_ready   = 1'b0;
  logic [255:0] edge_data;
  logic         edge_nonconv;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;
  logic [11:0]  scan_in      = '0;
  logic [11:0]  scan_out;

  felting_cpe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stim_valid   (stim_valid),
    .stim_ready   (stim_ready),
    .stim_data    (stim_data),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .edge_nonconv (edge_nonconv),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------
  logic [287:0] stream   [STREAM_DEPTH];
  logic [263:0] expected [EXPECT_DEPTH];
  int           ordinal  [STREAM_DEPTH];
  int           taken_at [EXPECT_DEPTH];
  int           valid_at [EXPECT_DEPTH];
  string        test_name = "config";
  string        folder;
  int           seed = 1;
  bit           trace;
  int           entries;
  int           substeps;
  int           prediction;

  function automatic logic [31:0] control_of(int index);
    return stream[index][31:0];
  endfunction

  // the generator rotates the packet header into the low bits
  function automatic logic [255:0] packet_of(int index);
    return {stream[index][47:32], stream[index][287:48]};
  endfunction

  function automatic int kind_of(int index);
    return int'(stream[index][3:0]);
  endfunction

  function automatic bit doomed_of(int index);
    return stream[index][4];
  endfunction

  initial begin
    logic [255:0] packet;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (test_name == "random")
      folder = $sformatf("%s/random_%0d", folder, seed);
    else
      folder = $sformatf("%s/%s", folder, test_name);
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      stream[i] = '0;
      ordinal[i] = -1;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      taken_at[i] = -1;
      valid_at[i] = -1;
    end
    $readmemh({folder, "/stim.hex"}, stream);
    $readmemh({folder, "/expect.hex"}, expected);

    // count entries and number every SUBSTEP beat
    entries = 0;
    substeps = 0;
    while (entries < STREAM_DEPTH && kind_of(entries) != KIND_END
           && kind_of(entries) != 0) begin
      packet = packet_of(entries);
      ordinal[entries] = -1;
      if (kind_of(entries) == KIND_BEAT && packet[255:252] == 4'd6) begin
        ordinal[entries] = substeps;
        substeps++;
      end
      entries++;
    end
    if (entries >= STREAM_DEPTH || kind_of(entries) != KIND_END) begin
      $display("BENCH FAIL %s: no stream in %s", test_name, folder);
      $finish;
    end
    packet = packet_of(entries);
    if (int'(packet[31:16]) != substeps) begin
      $display("BENCH FAIL %s: stream holds %0d substeps, file says %0d",
               test_name, substeps, packet[31:16]);
      $finish;
    end
    prediction = int'(packet[15:0]);
    noise = 32'h9e37_79b9 ^ seed;
    $display("bench %s: %0d entries, %0d substeps from %s", test_name,
             entries, substeps, folder);
  end

  // ----------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------
  logic [31:0] noise;

  function automatic logic [31:0] next_noise(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------
  int  cycle;
  int  errors;
  int  last_progress;
  int  checked;
  int  resets_done;
  int  held_beats;

  int  entry;
  bit  entry_open;
  int  gap_left;
  bit  presenting;
  bit  held_now;
  int  edge_mode;

  bit  countdown_on;
  int  countdown;
  int  reset_length;
  bit  reset_needs_held;
  int  reset_left;
  bit  ready_low;
  bit  recovering;
  int  recover_cycles;

  int  pending [$];
  bit  edge_waiting;
  logic [255:0] waiting_data;
  logic         waiting_nonconv;

  bit  ending;
  int  linger;

  task automatic fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // Edge link monitor
  // ----------------------------------------------------------------
  task automatic watch_edge();
    logic [263:0] want;
    int           index;

    // a waiting vector must hold its value
    if (edge_waiting) begin
      if (!edge_valid)
        fail("edge_valid fell before the vector was taken");
      else if (edge_data !== waiting_data || edge_nonconv !== waiting_nonconv)
        fail("edge vector changed while waiting");
    end

    if (edge_valid && pending.size() == 0)
      fail("edge vector with no SUBSTEP");

    if (edge_valid && pending.size() != 0 && valid_at[pending[0]] < 0) begin
      valid_at[pending[0]] = cycle;
      if (trace)
        $display("trace %0d: vector %0d valid", cycle, pending[0]);
    end

    if (edge_valid && edge_ready && pending.size() != 0) begin
      index = pending.pop_front();
      want = expected[index];
      if (trace)
        $display("trace %0d: vector %0d taken", cycle, index);
      checked++;
      last_progress = cycle;
      if (edge_data !== want[255:0] || edge_nonconv !== want[256])
        fail($sformatf("vector %0d (%0d passes, initialising %0d): expected rise %h fall %h nonconv %0d, seen rise %h fall %h nonconv %0d",
                       index, want[263:260], want[257], want[127:0],
                       want[255:128], want[256], edge_data[127:0],
                       edge_data[255:128], edge_nonconv));
    end

    edge_waiting = edge_valid && !edge_ready;
    waiting_data = edge_data;
    waiting_nonconv = edge_nonconv;
  endtask

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------
  task automatic fire_reset();
    if (reset_needs_held && !(stim_valid && !stim_ready))
      fail("no beat was held on the stimulus link at reset");
    $display("reset at cycle %0d for %0d cycles, %0d vectors abandoned%s",
             cycle, reset_length, pending.size(),
             (stim_valid && !stim_ready) ? ", beat held" : "");
    rst_n <= 1'b0;
    stim_valid <= 1'b0;
    edge_ready <= 1'b0;
    reset_left = reset_length;
    ready_low = 1'b0;
    countdown_on = 1'b0;
    resets_done++;

    // vectors of abandoned substeps are not expected
    pending.delete();
    edge_waiting = 1'b0;
    presenting = 1'b0;
    entry_open = 1'b0;
    while (entry < entries && doomed_of(entry))
      entry++;
  endtask

  // ----------------------------------------------------------------
  // Stimulus driver
  // ----------------------------------------------------------------
  task automatic take_beat();
    int index;

    index = ordinal[entry];
    if (index >= 0) begin
      pending.push_back(index);
      taken_at[index] = cycle;
      valid_at[index] = -1;
    end
    if (control_of(entry)[7] && index >= 0 && !held_now)
      fail($sformatf("SUBSTEP %0d was taken without being held", index));
    if (held_now)
      held_beats++;
    if (trace)
      $display("trace %0d: beat %0d type %0d taken%s", cycle, entry,
               stim_data[255:252], held_now ? " after hold" : "");
    last_progress = cycle;
    entry++;
    entry_open = 1'b0;
    presenting = 1'b0;
  endtask

  task automatic advance();
    logic [31:0] control;
    int          kind;

    forever begin
      if (ending || entry >= entries) begin
        ending = 1'b1;
        stim_valid <= 1'b0;
        return;
      end
      control = control_of(entry);
      kind = int'(control[3:0]);

      // Waits are judged before an entry opens, so that a presented beat
      // stays on the link until it is taken.
      if (!entry_open) begin
        if ((countdown_on && !control[4])
            || (control[5] && pending.size() != 0)
            || (control[6] && !edge_valid)) begin
          stim_valid <= 1'b0;
          return;
        end
        if (int'(control[10:8]) != EDGE_KEEP)
          edge_mode = int'(control[10:8]);
        gap_left = int'(control[27:16]);
        held_now = 1'b0;
        entry_open = 1'b1;
      end

      if (kind == KIND_RESET) begin
        countdown_on = 1'b1;
        countdown = gap_left;
        reset_length = int'(control[31:28]);
        reset_needs_held = control[7];
        entry++;
        entry_open = 1'b0;
        continue;
      end

      if (gap_left > 0) begin
        gap_left--;
        last_progress = cycle;
        stim_valid <= 1'b0;
        return;
      end

      case (kind)
        KIND_BEAT: begin
          stim_valid <= 1'b1;
          stim_data <= packet_of(entry);
          presenting = 1'b1;
          return;
        end
        KIND_IDLE: begin
          entry++;
          entry_open = 1'b0;
        end
        default: begin
          fail($sformatf("stream entry %0d has kind %0d", entry, kind));
          entry++;
          entry_open = 1'b0;
        end
      endcase
    end
  endtask

  task automatic drive_edge_ready();
    case (edge_mode)
      EDGE_LOW:    edge_ready <= 1'b0;
      EDGE_RANDOM: edge_ready <= noise[7];
      EDGE_TOGGLE: edge_ready <= ~edge_ready;
      default:     edge_ready <= 1'b1;
    endcase
  endtask

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------
  task automatic finish_run();
    int reference;
    int measured;

    reference = -1;
    measured = -1;
    for (int i = 0; i < entries; i++) begin
      if (ordinal[i] < 0)
        continue;
      if (control_of(i)[12])
        reference = valid_at[ordinal[i]] - taken_at[ordinal[i]];
      if (control_of(i)[11] && valid_at[ordinal[i]] - taken_at[ordinal[i]] > measured)
        measured = valid_at[ordinal[i]] - taken_at[ordinal[i]];
    end
    if (measured >= 0 && reference >= 0) begin
      $display("latency: reference %0d cycles, workload %0d cycles", reference,
               measured);
      $display("pass_cycles: measured %0d, model %0d", measured - reference,
               prediction);
      $display("FIGURE pass_cycles %0d", measured - reference);

      // The estimate follows the interface's latency bounds, so a longer
      // pass means that some stage took more edges than it may.
      if (measured - reference > prediction)
        fail($sformatf("pass of %0d cycles is longer than the model's %0d",
                       measured - reference, prediction));
    end else if (measured >= 0 || reference >= 0) begin
      fail("measured substeps need a reference substep and the reverse");
    end
    $display("bench %s: %0d vectors checked, %0d resets, %0d held beats, %0d cycles",
             test_name, checked, resets_done, held_beats, cycle);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Cycle loop
  // ----------------------------------------------------------------
  // Every variable is set here, because gate-level runs start the bench
  // from random and all-ones states.
  initial begin
    rst_n = 1'b0;
    stim_data = '0;
    cycle = 0;
    errors = 0;
    last_progress = 0;
    checked = 0;
    resets_done = 0;
    held_beats = 0;
    entry = 0;
    entry_open = 1'b0;
    gap_left = 0;
    presenting = 1'b0;
    held_now = 1'b0;
    edge_mode = EDGE_HIGH;
    countdown_on = 1'b0;
    countdown = 0;
    reset_length = 10;
    reset_needs_held = 1'b0;
    reset_left = 10;
    ready_low = 1'b0;
    recovering = 1'b0;
    recover_cycles = 0;
    pending.delete();
    edge_waiting = 1'b0;
    waiting_data = '0;
    waiting_nonconv = 1'b0;
    ending = 1'b0;
    linger = 0;
  end

  always begin
    @(posedge clk);
    cycle++;
    noise = next_noise(noise);
    if (!presenting)
      stim_data <= {noise, noise, noise, noise, noise, noise, noise, noise};

    if (reset_left > 0) begin
      // reset held low
      if (!stim_ready)
        ready_low = 1'b1;
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        recovering = 1'b1;
        recover_cycles = 0;
        last_progress = cycle;
        if (ready_low)
          advance();
      end
    end else if (recovering) begin
      // The reset tree is pipelined, so stim_ready and edge_valid may keep
      // their old values for a few cycles after a short reset. The first
      // beat is presented once stim_ready has been seen low.
      recover_cycles++;
      if (trace)
        $display("trace %0d: after reset stim_ready %0d edge_valid %0d",
                 cycle, stim_ready, edge_valid);
      if (stim_valid && stim_ready)
        take_beat();
      if (ready_low && stim_ready) begin
        recovering = 1'b0;
        drive_edge_ready();
      end else if (recover_cycles > READY_LIMIT) begin
        fail($sformatf("stim_ready not back %0d cycles after reset",
                       recover_cycles));
        recovering = 1'b0;
      end
      if (!stim_ready)
        ready_low = 1'b1;
      if (ready_low)
        advance();
    end else begin
      watch_edge();
      if (presenting && stim_valid && !stim_ready)
        held_now = 1'b1;
      if (stim_valid && stim_ready)
        take_beat();
      if (countdown_on) begin
        if (countdown == 0)
          fire_reset();
        else
          countdown--;
      end
      if (reset_left == 0) begin
        advance();
        drive_edge_ready();
      end
    end

    // end of run
    if (ending && reset_left == 0 && !recovering && pending.size() == 0) begin
      linger++;
      if (linger >= LINGER)
        finish_run();
    end

    // watchdog
    if (cycle - last_progress > STALL_LIMIT || cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: no progress since cycle %0d, %0d vectors outstanding, entry %0d of %0d",
                     last_progress, pending.size(), entry, entries));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

endmodule
