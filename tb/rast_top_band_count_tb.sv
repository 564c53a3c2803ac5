// Top-level testbench for BAND_COUNT over 8,193 empty bands, or as many as +bands= asks for
module rast_top_band_count_tb;
  import rast_pkg::*;

  // Gray bit 13 of the count first rises at 8,192 bands, so the run goes one band past it. Bits 14 and 15 need
  // +bands=65537, which takes about 33 million cycles.
  localparam int DEFAULT_BANDS = 8193;
  localparam int CYCLES_PER_BAND = 600;
  localparam int STALL_CYCLES = 20000;
  localparam real CORE_PERIOD_NS = 8.68;
  localparam real AHB_PERIOD_NS = 20.0;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BAND_COUNT = 12'h010;

  // a null pair with last-in-band closes an empty band
  localparam logic [63:0] NULL_LAST_BEAT = 64'h0000_0000_0C00_0000;

  // Ports
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_rst_n = 1'b1;
  logic prim_valid = 1'b0;
  logic prim_ready;
  logic prim_first = 1'b0;
  logic [63:0] prim_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic fmt_band_valid;
  logic fmt_band_release = 1'b0;
  logic fmt_rvalid;
  logic [63:0] fmt_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rast_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_first(prim_first),
    .prim_data(prim_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .fmt_band_valid(fmt_band_valid),
    .fmt_band_release(fmt_band_release),
    .fmt_req(1'b0),
    .fmt_addr(9'd0),
    .fmt_rvalid(fmt_rvalid),
    .fmt_rdata(fmt_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int bands = DEFAULT_BANDS;
  int watchdog_cycles = CYCLES_PER_BAND * DEFAULT_BANDS;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Clocks. The core period is a constant because a run of four million cycles takes about half as long
  // with a constant delay as with one read from a plusarg, so a run asked for another period fails.
  initial begin
    real period_ns;
    period_ns = CORE_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < CORE_PERIOD_NS - 0.001 || period_ns > CORE_PERIOD_NS + 0.001) begin
      $display("ERROR core_clk runs at %0.3f ns, asked for %0.3f ns", CORE_PERIOD_NS, period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #(AHB_PERIOD_NS / 2.0) ahb_clk = ~ahb_clk;
  end

  // Counts read exactly: 0 to 4, both sides of each Gray bit's rises at 2^k and falls at 3 x 2^k, the wrap at
  // 65,536, and the last. The default run ends before bits 12 and 13 first fall, at 12,288 and 24,576 bands.
  function automatic bit checkpoint(input int count);
    if (count <= 4 || count == bands || count == 65535 || count == 65536) return 1'b1;
    for (int k = 1; k < 16; k++) begin
      if (count == (1 << k) - 1 || count == (1 << k) || count == 3 * (1 << k) - 1 || count == 3 * (1 << k))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // BAND_COUNT is 16 bits wide and wraps
  function automatic logic [31:0] register_count(input int count);
    return {16'd0, 16'(count)};
  endfunction

  // Shared state
  bit stream_on = 1'b0;
  bit checks_on = 1'b0;
  int beats_taken = 0;
  int rises = 0;
  int last_rise_cycle = 0;
  bit band_open = 1'b0;
  bit band_held = 1'b0;
  bit valid_previous = 1'b0;
  int release_cycle = -10;
  int released = 0;
  int checked = 0;
  int reads = 0;

  // Stream and formatter drivers: null pairs back to back, prim_first on every beat 0
  always @(negedge core_clk) begin
    if (stream_on && beats_taken < 2 * bands) begin
      prim_valid = 1'b1;
      prim_first = beats_taken % 2 == 0;
      prim_data = beats_taken % 2 == 0 ? 64'd0 : NULL_LAST_BEAT;
    end else begin
      prim_valid = 1'b0;
      prim_first = 1'b0;
      prim_data = '0;
    end

    // the formatter releases each band in the cycle after it becomes readable, unless its count is being read
    fmt_band_release = band_open && !band_held;
  end

  // Core monitor
  always @(posedge core_clk) begin
    if (checks_on) begin
      if (prim_valid && prim_ready === 1'b1) beats_taken++;
      if ($isunknown({prim_ready, fmt_band_valid, fmt_rvalid})) fail("a core control output is unknown");
      if (fmt_rvalid !== 1'b0) fail("fmt_rvalid with no request");

      if (fmt_band_valid && !valid_previous) begin
        if (band_open) fail("fmt_band_valid rose again before a release");
        rises++;
        last_rise_cycle = cycle;
        band_open = 1'b1;
        band_held = checkpoint(rises);
      end
      if (!fmt_band_valid && valid_previous && cycle != release_cycle + 2)
        fail($sformatf("fmt_band_valid fell %0d cycles after the last release", cycle - release_cycle));
      if (fmt_band_valid && cycle == release_cycle + 2) fail("fmt_band_valid still high two cycles after a release");

      if (fmt_band_release && fmt_band_valid && band_open) begin
        band_open = 1'b0;
        release_cycle = cycle;
        released++;
      end
      valid_previous = fmt_band_valid;

    end

    // watchdog, on the run and on each band
    if (cycle > watchdog_cycles || (checks_on && cycle - last_rise_cycle > STALL_CYCLES)) begin
      $display("ERROR cycle %0d: watchdog, %0d bands readable, the last in cycle %0d", cycle, rises, last_rise_cycle);
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  end

  // Register port master: one read, one wait state
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge ahb_clk);
    if (ahb_hreadyout !== 1'b1) fail("address phase of a read in a wait state");
    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    @(posedge ahb_clk);
    while (ahb_hreadyout !== 1'b1 && waits < 4) begin
      waits++;
      @(posedge ahb_clk);
    end
    if (waits != 1) fail($sformatf("read of %03h with %0d wait states", address, waits));
    if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
    data = ahb_hrdata;
    reads++;
  endtask

  task automatic expect_count(input int count, input string when);
    logic [31:0] data;
    ahb_read(REG_BAND_COUNT, data);
    if (data !== register_count(count))
      fail($sformatf("BAND_COUNT reads %08h %s, expected %0d", data, when, register_count(count)));
  endtask

  // A read during a change returns the old or the new count, never a mix
  task automatic free_read();
    logic [31:0] data;
    int start_count;
    start_count = rises;
    ahb_read(REG_BAND_COUNT, data);
    if ($isunknown(data) || (data !== register_count(start_count - 1) && data !== register_count(start_count)
        && data !== register_count(rises)))
      fail($sformatf("BAND_COUNT reads %08h during a read over which the count went from %0d to %0d", data, start_count, rises));
  endtask

  // Held band: the count is stable, and a read that samples three or more ahb_clk cycles later gives it exactly
  task automatic read_held_count();
    logic [31:0] status;
    int count;
    count = rises;
    repeat (3) @(negedge ahb_clk);
    expect_count(count, $sformatf("with band %0d held readable", count));
    ahb_read(REG_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS reads %08h with band %0d held readable", status, count));
    checked++;
    @(negedge core_clk);
    band_held = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("bands=%d", bands));
    watchdog_cycles = CYCLES_PER_BAND * bands + 100000;

    // Both resets start high for three ahb_clk edges with the clocks running, as in the main bench
    repeat (3) @(posedge ahb_clk);
    #1;
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    checks_on = 1'b1;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge ahb_clk);
    #1;
    ahb_rst_n = 1'b1;

    expect_count(0, "after reset");
    stream_on = 1'b1;

    // Stream and formatter run at full rate, and reads in between follow the count
    while (released < bands) begin
      if (band_held && band_open) read_held_count();
      else free_read();
    end

    repeat (100) @(negedge ahb_clk);
    expect_count(bands, "at the end");
    begin
      logic [31:0] status;
      ahb_read(REG_STATUS, status);
      if (status !== 32'h0) fail($sformatf("STATUS reads %08h when idle", status));
    end
    if (rises != bands) fail($sformatf("%0d bands became readable, expected %0d", rises, bands));
    if (beats_taken != 2 * bands) fail($sformatf("%0d beats taken, expected %0d", beats_taken, 2 * bands));

    $display("%0d bands, %0d counts checked exactly, %0d reads, %0d cycles", rises, checked, reads, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
