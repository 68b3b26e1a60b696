// Self-checking testbench of vls_top, driven by the case files of one run.
module vls_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_INSTR  = 8192;
  localparam int MAX_LOAD   = 16384;
  localparam int MAX_RESULT = 8192;
  localparam int MAX_STORE  = 16384;
  localparam int MAX_RESET  = 64;
  localparam int MAX_KERNEL = 256;
  localparam int MAX_META   = 18 + 2 * MAX_RESET + 3 * MAX_KERNEL;

  localparam int RESET_CYCLES = 8;                  // initial rst_n low, cycles 1 to 8
  localparam int FIRST_HIGH   = RESET_CYCLES + 1;   // edge m of the initial reset
  localparam int T0_CYCLE     = FIRST_HIGH + 6;     // cycle of t = 0
  localparam int CYCLE_CAP    = 1000000;            // longest watchdog accepted from meta
  localparam int DRAIN        = 32;

  // PORTS
  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         instr_valid = 1'b0;
  logic         instr_ready;
  logic [127:0] instr_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic         result_error;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [255:0] load_data = '0;
  logic [31:0]  load_strb = '0;
  logic         store_valid;
  logic         store_ready = 1'b0;
  logic [255:0] store_data;
  logic [31:0]  store_strb;

  vls_top dut (
    .clk          (clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .instr_valid  (instr_valid),
    .instr_ready  (instr_ready),
    .instr_data   (instr_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_error (result_error),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_strb    (load_strb),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_strb   (store_strb)
  );

  // CASE DATA
  logic [127:0] instr_mem  [0:MAX_INSTR-1];
  logic [287:0] load_mem   [0:MAX_LOAD-1];
  logic [67:0]  result_mem [0:MAX_RESULT-1];
  logic [291:0] store_mem  [0:MAX_STORE-1];  // {3'b000, full, strb, data}
  logic [31:0]  meta       [0:MAX_META-1];

  int n_instr, n_load, n_result, n_store, n_kernel, n_reset;
  int result_period, result_low, store_period, store_low, load_period, load_low;
  int figure_kind, timeout;
  int reset_start  [0:MAX_RESET-1];
  int reset_length [0:MAX_RESET-1];
  int kernel_first [0:MAX_KERNEL-1];
  int kernel_last  [0:MAX_KERNEL-1];
  int kernel_cycles[0:MAX_KERNEL-1];

  // PROGRESS
  int cycle = 1;                        // cycle in progress, ends at the next rising edge
  int instr_count = 0, load_count = 0, result_count = 0, store_count = 0;
  int instr_cycle  [0:MAX_INSTR-1];
  int result_cycle [0:MAX_RESULT-1];
  logic [63:0] result_got [0:MAX_RESULT-1];
  bit loaded = 1'b0, finished = 1'b0;
  int drain_left = -1;

  // reset timeline, from rst_n as sampled at each edge
  bit rst_n_last = 1'b1;
  bit reset_open = 1'b0;
  int reset_k = -100, reset_m = -100;

  // held handshakes
  bit           result_waiting = 1'b0, store_waiting = 1'b0;
  logic [64:0]  result_held = '0;
  logic [287:0] store_held = '0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  function automatic bit pattern_high(input int t, input int period, input int low);
    int phase;
    if (period == 0) return 1'b1;
    phase = t % period;
    if (phase < 0) phase += period;
    return phase >= low;
  endfunction

  function automatic bit reset_at(input int t);
    for (int i = 0; i < n_reset; i++)
      if (t >= reset_start[i] && t < reset_start[i] + reset_length[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] strb);
    logic [255:0] mask;
    for (int b = 0; b < 32; b++) mask[8*b +: 8] = {8{strb[b]}};
    return mask;
  endfunction

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial forever #5 scan_clk = ~scan_clk;

  // LOAD CASE
  task automatic read_hex(input string file, input int count, input string kind);
    int fd;
    if (count == 0) return;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    $fclose(fd);
    case (kind)
      "instr":  $readmemh(file, instr_mem);
      "load":   $readmemh(file, load_mem);
      "result": $readmemh(file, result_mem);
      default:  $readmemh(file, store_mem);
    endcase
  endtask

  initial begin
    string test, dir, root;
    int seed, fd, words;

    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
    end else begin
      if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
      if ($value$plusargs("seed=%d", seed)) dir = $sformatf("%s/%s_s%0d", root, test, seed);
      else dir = $sformatf("%s/%s", root, test);

      // meta.hex first, since it sizes the rest
      fd = $fopen({dir, "/meta.hex"}, "r");
      if (fd == 0) fail($sformatf("cannot open %s/meta.hex", dir));
      else $fclose(fd);
    end

    if (!finished) begin
      // unwritten words read as all ones, which no field can hold
      for (int i = 0; i < MAX_META; i++) meta[i] = '1;
      $readmemh({dir, "/meta.hex"}, meta);
      n_instr       = meta[0];
      n_load        = meta[1];
      n_result      = meta[2];
      n_store       = meta[3];
      n_kernel      = meta[4];
      result_period = meta[5];
      result_low    = meta[6];
      store_period  = meta[7];
      store_low     = meta[8];
      load_period   = meta[9];
      load_low      = meta[10];
      n_reset       = meta[11];
      figure_kind   = meta[12];
      timeout       = meta[17];
      words = 18 + 2 * n_reset + 3 * n_kernel;

      if (meta[17] === '1)
        fail("meta.hex is short");
      else if (meta[0] > MAX_INSTR || meta[1] > MAX_LOAD || meta[2] > MAX_RESULT || meta[3] > MAX_STORE)
        fail($sformatf("case too large: instr %0d load %0d result %0d store %0d", meta[0], meta[1], meta[2],
                       meta[3]));
      else if (meta[11] > MAX_RESET || meta[4] > MAX_KERNEL)
        fail($sformatf("case too large: resets %0d kernels %0d", meta[11], meta[4]));
      else if (meta[words-1] === '1)
        fail("meta.hex is short");
    end

    if (!finished) begin
      for (int i = 0; i < n_reset; i++) begin
        reset_start[i]  = meta[18 + 2 * i];
        reset_length[i] = meta[19 + 2 * i];
        if (reset_start[i] < 0 || reset_length[i] < 1) fail($sformatf("bad reset event %0d", i));
      end
      for (int k = 0; k < n_kernel; k++) begin
        kernel_first[k]  = meta[18 + 2 * n_reset + 3 * k];
        kernel_last[k]   = meta[19 + 2 * n_reset + 3 * k];
        kernel_cycles[k] = meta[20 + 2 * n_reset + 3 * k];
        if (meta[18 + 2 * n_reset + 3 * k] >= n_instr || meta[19 + 2 * n_reset + 3 * k] >= n_result)
          fail($sformatf("kernel %0d points beyond the case", k));
      end
      if (figure_kind == 1)
        for (int i = 13; i <= 16; i++)
          if (meta[i] >= n_result) fail("figure window points beyond the results");
      if (timeout <= 0 || timeout > CYCLE_CAP) timeout = CYCLE_CAP;
    end

    if (!finished) begin
      read_hex({dir, "/instr.hex"}, n_instr, "instr");
      read_hex({dir, "/load.hex"}, n_load, "load");
      read_hex({dir, "/result.hex"}, n_result, "result");
      read_hex({dir, "/store.hex"}, n_store, "store");
    end

    if (!finished) begin
      for (int i = 0; i < n_instr; i++) if ($isunknown(instr_mem[i])) fail("instr.hex is short");
      for (int i = 0; i < n_load; i++) if ($isunknown(load_mem[i])) fail("load.hex is short");
      for (int i = 0; i < n_result; i++) if ($isunknown(result_mem[i])) fail("result.hex is short");
      for (int i = 0; i < n_store; i++) if ($isunknown(store_mem[i])) fail("store.hex is short");
    end

    if (!finished) begin
      $display("BENCH %s: %0d packets, %0d load beats, %0d results, %0d store beats, %0d kernels, %0d resets",
               dir, n_instr, n_load, n_result, n_store, n_kernel, n_reset);
      loaded = 1'b1;
    end
  end

  // DRIVE
  // Inputs change at the falling edge, half a cycle clear of the edge that samples them.
  always @(negedge clk) begin
    int t;
    t = cycle - T0_CYCLE;
    if (loaded && !finished) begin
      rst_n <= cycle > RESET_CYCLES && !reset_at(t);

      if (cycle >= FIRST_HIGH) begin
        instr_valid  <= instr_count < n_instr;
        instr_data   <= instr_count < n_instr ? instr_mem[instr_count] : '0;
        result_ready <= pattern_high(t, result_period, result_low);
        store_ready  <= pattern_high(t, store_period, store_low);
        load_valid   <= load_count < n_load && pattern_high(t, load_period, load_low);
        {load_strb, load_data} <= load_count < n_load ? load_mem[load_count] : '0;
      end
    end
  end

  // CHECK
  always @(posedge clk) begin
    int t;
    logic [64:0]  result_now;
    logic [287:0] store_now;
    logic [255:0] care;
    t = cycle - T0_CYCLE;
    result_now = {result_error, result_data};
    store_now  = {store_strb, store_data};

    if (loaded && !finished) begin

      // reset timeline
      if (cycle >= reset_k + 1 && (reset_open || cycle <= reset_m + 5)) begin
        if (instr_ready !== 1'b0)  fail($sformatf("instr_ready %b during reset at t=%0d", instr_ready, t));
        if (load_ready !== 1'b0)   fail($sformatf("load_ready %b during reset at t=%0d", load_ready, t));
        if (result_valid !== 1'b0) fail($sformatf("result_valid %b during reset at t=%0d", result_valid, t));
        if (store_valid !== 1'b0)  fail($sformatf("store_valid %b during reset at t=%0d", store_valid, t));
      end
      if (!reset_open && cycle == reset_m + 6 && instr_ready !== 1'b1)
        fail($sformatf("instr_ready %b at t=%0d, six cycles after reset release", instr_ready, t));

      if (!rst_n) begin
        if (rst_n_last) reset_k = cycle;
        reset_open = 1'b1;
      end else if (reset_open) begin
        reset_m = cycle;
        reset_open = 1'b0;
      end
      rst_n_last = rst_n;

      // unknown outputs once the first reset is released
      // Data outputs may hold unknown values while idle, because a never-written macro word reads as unknown.
      if (cycle > FIRST_HIGH) begin
        if ($isunknown(instr_ready))  fail($sformatf("instr_ready unknown at t=%0d", t));
        if ($isunknown(load_ready))   fail($sformatf("load_ready unknown at t=%0d", t));
        if ($isunknown(result_valid)) fail($sformatf("result_valid unknown at t=%0d", t));
        if ($isunknown(store_valid))  fail($sformatf("store_valid unknown at t=%0d", t));
        if ($isunknown(scan_out))     fail($sformatf("scan_out unknown at t=%0d: %h", t, scan_out));
        if (result_valid === 1'b1) begin
          if ($isunknown(result_error)) fail($sformatf("result_error unknown at t=%0d", t));
          if ($isunknown(result_data))  fail($sformatf("result_data unknown at t=%0d: %h", t, result_data));
        end
        if (store_valid === 1'b1) begin
          if ($isunknown(store_strb)) fail($sformatf("store_strb unknown at t=%0d: %h", t, store_strb));
          else if ($isunknown(store_data & byte_mask(store_strb)))
            fail($sformatf("store_data unknown under its strobes at t=%0d: %h", t, store_data));
        end
      end

      // held results and store beats
      if (result_waiting) begin
        if (result_valid !== 1'b1)
          fail($sformatf("result_valid fell without a transfer at t=%0d", t));
        else if (result_now !== result_held)
          fail($sformatf("result changed while held at t=%0d: was %h, now %h", t, result_held, result_now));
      end
      if (store_waiting) begin
        if (store_valid !== 1'b1)
          fail($sformatf("store_valid fell without a transfer at t=%0d", t));
        else if (store_now !== store_held)
          fail($sformatf("store beat changed while held at t=%0d: was %h, now %h", t, store_held, store_now));
      end
      result_waiting = rst_n && result_valid === 1'b1 && !result_ready;
      store_waiting  = rst_n && store_valid === 1'b1 && !store_ready;
      result_held    = result_now;
      store_held     = store_now;
    end

    // transfers
    if (loaded && !finished) begin
      if (instr_valid && instr_ready === 1'b1) begin
        instr_cycle[instr_count] = cycle;
        instr_count++;
      end

      if (load_valid && load_ready === 1'b1) load_count++;

      if (result_valid === 1'b1 && result_ready) begin
        if (result_count >= n_result) begin
          fail($sformatf("result beyond the %0d expected at t=%0d: data %h error %b", n_result, t, result_data,
                         result_error));
        end else if (result_now !== result_mem[result_count][64:0]) begin
          fail($sformatf("result %0d at t=%0d: expected data %h error %b, got data %h error %b", result_count, t,
                         result_mem[result_count][63:0], result_mem[result_count][64], result_data,
                         result_error));
        end else begin
          result_got[result_count]   = result_data;
          result_cycle[result_count] = cycle;
          result_count++;
        end
      end

      if (store_valid === 1'b1 && store_ready) begin
        if (store_count >= n_store) begin
          fail($sformatf("store beat beyond the %0d expected at t=%0d: strb %h data %h", n_store, t, store_strb,
                         store_data));
        end else begin
          // A beat marked full (a failed store's) must match in every data bit, else under its strobes
          care = store_mem[store_count][288] ? '1 : byte_mask(store_mem[store_count][287:256]);
          if (store_strb !== store_mem[store_count][287:256] ||
              ((store_data ^ store_mem[store_count][255:0]) & care) !== '0)
            fail($sformatf("store beat %0d at t=%0d: expected strb %h data %h, got strb %h data %h", store_count,
                           t, store_mem[store_count][287:256], store_mem[store_count][255:0], store_strb,
                           store_data));
          store_count++;
        end
      end
    end

    // end of run
    if (loaded && !finished) begin
      if (drain_left < 0 && t >= 0 && instr_count == n_instr && result_count == n_result &&
          store_count == n_store)
        drain_left = DRAIN + (result_period > store_period ? result_period : store_period);
      if (drain_left == 0) finish_run();
      else if (drain_left > 0) drain_left--;
      else if (t >= timeout)
        fail($sformatf("watchdog at t=%0d: packets %0d/%0d, load beats %0d/%0d, results %0d/%0d, stores %0d/%0d",
                       t, instr_count, n_instr, load_count, n_load, result_count, n_result, store_count, n_store));
    end

    cycle++;
  end

  // RESULTS
  task automatic finish_run();
    int measured;
    int bad = -1;
    logic [31:0] uops, cycles;
    real pct;

    for (int k = 0; k < n_kernel; k++) begin
      measured = result_cycle[kernel_last[k]] - instr_cycle[kernel_first[k]] + 1;
      $display("KERNEL %0d cycles %0d expected %0d", k, measured, kernel_cycles[k]);
      if (measured != kernel_cycles[k] && bad < 0) bad = k;
    end

    if (figure_kind == 1) begin
      uops   = result_got[meta[15]][31:0] - result_got[meta[13]][31:0];
      cycles = result_got[meta[16]][31:0] - result_got[meta[14]][31:0];
      if (cycles == 0) begin
        fail("figure window has no cycles");
        return;
      end
      pct = 100.0 * uops / (4.0 * cycles);
      $display("FIGURE sustained_pct %.1f", pct);
    end

    if (bad >= 0) begin
      fail($sformatf("kernel %0d cycles %0d expected %0d", bad,
                     result_cycle[kernel_last[bad]] - instr_cycle[kernel_first[bad]] + 1, kernel_cycles[bad]));
    end else begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
