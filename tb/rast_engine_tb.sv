// Raster engine testbench
module rast_engine_tb;
  import rast_pkg::*;

  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_ROWS = 32768;
  localparam int WHOLE_TILE_RUNS = 1024 / LANES;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int LATENCY_PROBES = 14;
  localparam int FEWEST_RUNS = 4;

  // Plusargs
  real period_ns = 8.68;
  string test_name = "random";
  int seed = 1;
  bit gaps;
  bit stalls;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic rec_drain = 1'b0;
  logic [127:0] rec_data = '0;
  logic [4:0] rec_tile = '0;
  logic [2:0] rec_group_first = '0;
  logic [2:0] rec_group_last = '0;
  logic rec_band = 1'b0;
  logic row_valid;
  logic row_ready = 1'b0;
  logic [31:0] row_data;
  logic [4:0] row_tile;
  logic [4:0] row_index;
  logic row_band;
  logic [3:0] scan_out;

  rast_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_drain(rec_drain),
    .rec_data(rec_data),
    .rec_tile(rec_tile),
    .rec_group_first(rec_group_first),
    .rec_group_last(rec_group_last),
    .rec_band(rec_band),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .row_tile(row_tile),
    .row_index(row_index),
    .row_band(row_band)
  );

  // Case files
  logic [143:0] commands [0:MAX_COMMANDS];
  logic [43:0] rows [0:MAX_ROWS];
  int command_total;
  int row_total;

  // Shared state, written by the monitor at rising edges
  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int accept_cycle [0:MAX_COMMANDS];
  int rows_seen = 0;
  int rows_left = 0;
  bit capture = 1'b0;
  logic [31:0] captured [0:31];
  int captured_count = 0;
  int tile_interval = -1;
  int tile_interval_count = 0;
  int gapless_records = 0;
  int outside_records = 0;
  int outside_walk_least = -1;
  int outside_walk_most = -1;
  int first_row_offset = -1;
  bit reset_seen = 1'b0;

  // Random sources, one a process so that every simulator repeats a run
  logic [31:0] driver_random;
  logic [31:0] ready_random;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [127:0] random_wide(inout logic [31:0] state);
    logic [127:0] value;
    for (int i = 0; i < 4; i++) begin
      state = xorshift(state);
      value[32*i +: 32] = state;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Runs that a record walks in its tile
  function automatic int record_runs(input logic [127:0] record, input logic [4:0] tile,
                                     input logic [2:0] group_first, input logic [2:0] group_last);
    int first_column;
    int last_column;
    int left;
    first_column = int'(record[REC_XFIRST +: COL_BITS]);
    last_column = int'(record[REC_XLAST +: COL_BITS]);
    left = 32 * int'(tile);
    if (first_column < left) first_column = left;
    if (last_column > left + 31) last_column = left + 31;
    if (last_column < first_column || group_last < group_first) return 0;
    return 4 * (int'(group_last) - int'(group_first) + 1)
           * ((last_column - left) / LANES - (first_column - left) / LANES + 1);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Monitor: every check runs on the values of the cycle that ends at this edge
  logic previous_row_wait = 1'b0;
  logic [42:0] previous_row = '0;
  logic previous_rec_wait = 1'b0;
  logic [143:0] previous_rec = '0;
  bit previous_is_record = 1'b0;
  bit previous_outside = 1'b0;
  int previous_runs = 0;
  bit valid_held = 1'b0;
  int drain_cycle = 0;
  int release_cycle = -1;
  logic [4:0] drain_tile = '0;
  logic drain_band = 1'b0;
  bit drain_unstalled = 1'b0;


  always @(posedge core_clk) begin
    logic rec_take;
    logic row_take;
    int runs;
    int delta;

    if (!core_rst_n) begin
      reset_seen = 1'b1;
      release_cycle = cycle + 1;
      if (rec_ready !== 1'b0) fail("rec_ready is not low in reset");
      if (row_valid !== 1'b0) fail("row_valid is not low in reset");
      rows_left = 0;
      previous_row_wait = 1'b0;
      previous_rec_wait = 1'b0;
      previous_is_record = 1'b0;
      previous_outside = 1'b0;
      valid_held = 1'b0;
    end else if (reset_seen) begin
      rec_take = rec_valid && rec_ready;
      row_take = row_valid && row_ready;

      // Port protocol
      if ($isunknown(rec_ready)) fail("rec_ready is unknown");
      if ($isunknown(row_valid)) fail("row_valid is unknown");
      if (row_valid && $isunknown({row_data, row_tile, row_index, row_band})) fail("row fields are unknown");
      if (previous_row_wait && !row_valid) fail("row_valid fell before row_ready");
      if (previous_row_wait && {row_band, row_tile, row_index, row_data} != previous_row)
        fail("row fields changed while row_ready was low");
      if (previous_rec_wait && !rec_valid) fail("bench dropped rec_valid before rec_ready");
      if (previous_rec_wait && {rec_band, rec_drain, rec_group_last, rec_group_first, rec_tile, rec_data} != previous_rec)
        fail("bench changed a command while rec_ready was low");
      if (row_valid && rows_left == 0) fail("row_valid without a drain");
      if (rec_take && (rows_left > 1 || (rows_left == 1 && !row_take)))
        fail($sformatf("command accepted while %0d rows of a drain are still to go", rows_left));

      // Drained rows
      if (!row_ready) drain_unstalled = 1'b0;
      if (row_take && rows_left > 0) begin
        int index;
        index = 32 - rows_left;
        if (drain_unstalled) begin
          if (index == 0) begin
            if (first_row_offset < 0) first_row_offset = cycle - drain_cycle;
            else if (cycle - drain_cycle != first_row_offset)
              fail($sformatf("row 0 came %0d cycles after its drain, earlier drains took %0d",
                             cycle - drain_cycle, first_row_offset));
          end else if (first_row_offset >= 0 && cycle - drain_cycle != first_row_offset + index) begin
            fail($sformatf("row %0d came %0d cycles after its drain with row_ready high", index, cycle - drain_cycle));
          end
        end
        if (row_tile != drain_tile || row_band != drain_band || int'(row_index) != index)
          fail($sformatf("row tags tile %0d index %0d band %0d, drain of tile %0d band %0d row %0d",
                         row_tile, row_index, row_band, drain_tile, drain_band, index));
        if (capture) begin
          captured[index] = row_data;
          captured_count++;
        end else begin
          if (rows_seen >= row_total) begin
            fail("more rows than the case has");
          end else if ({1'b0, row_band, row_tile, row_index, row_data} != rows[1 + rows_seen]) begin
            fail($sformatf("row %0d of tile %0d band %0d is %08h, model %08h (case row %0d)",
                           row_index, row_tile, row_band, row_data, rows[1 + rows_seen][31:0], rows_seen));
          end
          rows_seen++;
        end
        rows_left--;
      end else if (rows_left > 0 && drain_unstalled && first_row_offset >= 0
                   && cycle - drain_cycle >= first_row_offset) begin
        fail($sformatf("row %0d missing in its cycle with row_ready high", 32 - rows_left));
      end else if (rows_left > 0 && rows_left < 32 && row_ready) begin
        fail($sformatf("no row %0d with row_ready high after the drain's first row", 32 - rows_left));
      end

      // Commands: a record waits only while runs are left to walk, and the engine is ready soon after reset.
      // The specification gives an out-of-contract record at least four runs and no exact count, so the record
      // behind it is held to that and to the runs of a whole tile.
      if (!rec_valid) valid_held = 1'b0;
      if (rec_valid && !rec_drain && !rec_ready && rows_left == 0 && previous_is_record && accepted > 0
          && cycle >= accept_cycle[accepted - 1] + (previous_outside ? WHOLE_TILE_RUNS : previous_runs))
        fail($sformatf("record held back %0d cycles after one of %0d runs%s", cycle - accept_cycle[accepted - 1],
                       previous_runs, previous_outside ? " or more, out of contract" : ""));
      if (release_cycle >= 0 && rec_ready !== 1'b1 && cycle > release_cycle + 4)
        fail("rec_ready still low 4 cycles after reset with nothing to do");
      if (rec_ready === 1'b1 || rec_take) release_cycle = -1;
      if (rec_take) begin
        accept_cycle[accepted] = cycle;
        runs = rec_drain ? 0 : record_runs(rec_data, rec_tile, rec_group_first, rec_group_last);
        if (!rec_drain && previous_is_record && accepted > 0) begin
          delta = cycle - accept_cycle[accepted - 1];
          if (previous_outside) begin
            if (delta < FEWEST_RUNS)
              fail($sformatf("record accepted %0d cycles after an out-of-contract record", delta));
            if (valid_held) begin
              if (outside_walk_least < 0 || delta < outside_walk_least) outside_walk_least = delta;
              if (delta > outside_walk_most) outside_walk_most = delta;
            end
          end else if (delta < previous_runs)
            fail($sformatf("record accepted %0d cycles after one of %0d runs", delta, previous_runs));
          else if (valid_held && delta != previous_runs)
            fail($sformatf("gap: record waited %0d cycles behind one of %0d runs", delta, previous_runs));
          else if (valid_held)
            gapless_records++;
          if (valid_held && runs == WHOLE_TILE_RUNS && previous_runs == WHOLE_TILE_RUNS) begin
            if (tile_interval_count > 0 && delta != tile_interval)
              fail($sformatf("whole-tile records %0d and %0d cycles apart", tile_interval, delta));
            if (delta > tile_interval) tile_interval = delta;
            tile_interval_count++;
          end
        end
        if (rec_drain) begin
          rows_left = 32;
          drain_cycle = cycle;
          drain_tile = rec_tile;
          drain_band = rec_band;
          drain_unstalled = 1'b1;
        end
        previous_is_record = !rec_drain;
        previous_outside = !rec_drain && runs == 0;
        if (previous_outside) outside_records++;
        previous_runs = previous_outside ? FEWEST_RUNS : runs;
        accepted++;
        valid_held = 1'b1;
      end

      previous_row_wait = row_valid && !row_ready;
      previous_row = {row_band, row_tile, row_index, row_data};
      previous_rec_wait = rec_valid && !rec_ready;
      previous_rec = {rec_band, rec_drain, rec_group_last, rec_group_first, rec_tile, rec_data};
    end
    cycle++;
  end

  // Row handshake
  always @(negedge core_clk) begin
    if (stalls) begin
      ready_random = xorshift(ready_random);
      row_ready = ready_random[2:0] != 3'd0 && ready_random[15:8] > 8'd20;
    end else begin
      row_ready = 1'b1;
    end
  end

  // Command driver, acting only at falling edges
  task automatic idle();
    logic [127:0] noise;
    noise = random_wide(driver_random);
    rec_valid = 1'b0;
    rec_drain = noise[0];
    rec_data = random_wide(driver_random);
    rec_tile = noise[12:8];
    rec_group_first = noise[18:16];
    rec_group_last = noise[22:20];
    rec_band = noise[24];
    @(negedge core_clk);
  endtask

  task automatic present(input logic [143:0] command);
    int target;
    rec_valid = 1'b1;
    rec_drain = command[140];
    rec_data = command[127:0];
    rec_tile = command[132:128];
    rec_group_first = command[135:133];
    rec_group_last = command[138:136];
    rec_band = command[139];

    // a drain ignores the record fields
    if (command[140]) begin
      logic [127:0] noise;
      noise = random_wide(driver_random);
      rec_data = random_wide(driver_random);
      rec_group_first = noise[2:0];
      rec_group_last = noise[6:4];
    end
    target = accepted + 1;
    @(negedge core_clk);
    while (accepted < target) @(negedge core_clk);
  endtask

  task automatic replay(input int first, input int last);
    int last_write;
    last_write = 0;
    for (int i = first; i <= last; i++) begin
      if (gaps) begin
        driver_random = xorshift(driver_random);
        if (driver_random[1:0] == 2'd0) repeat (1 + int'(driver_random[13:8]) % 40) idle();
      end
      if (commands[i][140]) begin
        while (cycle < last_write) idle();
        present(commands[i]);
        last_write = 0;
      end else begin
        int runs;
        runs = record_runs(commands[i][127:0], commands[i][132:128], commands[i][135:133], commands[i][138:136]);
        present(commands[i]);
        if (accept_cycle[accepted - 1] + RECORD_LATENCY + runs - 1 > last_write)
          last_write = accept_cycle[accepted - 1] + RECORD_LATENCY + runs - 1;
      end
    end
    idle();
  endtask

  task automatic wait_rows(input int limit);
    int waited;
    waited = 0;
    while (rows_left > 0 && waited < limit) begin
      idle();
      waited++;
    end
    if (rows_left > 0) fail($sformatf("drain stuck with %0d rows to go", rows_left));
  endtask

  task automatic load_case(input string name);
    for (int i = 0; i <= MAX_COMMANDS; i++) commands[i] = '1;
    for (int i = 0; i <= MAX_ROWS; i++) rows[i] = '1;
    $readmemh({"tests/cases/engine_", name, ".cmd.hex"}, commands);
    $readmemh({"tests/cases/engine_", name, ".rows.hex"}, rows);
    command_total = int'(commands[0][31:0]);
    row_total = int'(rows[0][31:0]);
    if (&commands[0] || &rows[0] || command_total < 1 || command_total > MAX_COMMANDS || row_total > MAX_ROWS) begin
      fail($sformatf("case engine_%s is missing or too large", name));
      command_total = 0;
      row_total = 0;
    end else begin
      int drains;
      drains = 0;
      for (int i = 1; i <= command_total; i++) drains += int'(commands[i][140]);
      if (32 * drains != row_total) fail($sformatf("case engine_%s has %0d drains and %0d rows", name, drains, row_total));
    end
  endtask

  // Random records with their own setup and pixel test, so that this run does not lean on the case files
  logic [31:0] sweep_random;

  function automatic int sweep_range(input int low, input int high);
    sweep_random = xorshift(sweep_random);
    return low + int'(sweep_random % 32'(high - low + 1));
  endfunction

  function automatic int sweep_half();
    sweep_random = xorshift(sweep_random);
    case (sweep_random[1:0])
      2'd0: return sweep_range(0, 64);
      2'd1: return sweep_range(0, 600);
      2'd2: return sweep_range(0, 4095);
      default: return sweep_range(3000, 4095);
    endcase
  endfunction

  function automatic int floor_shift(input longint value, input int bits);
    return int'(value >>> bits);
  endfunction

  function automatic bit pixel_inside(input logic [127:0] record, input int cx, input int cy);
    longint sx;
    longint sy;
    longint ux;
    longint uy;
    longint rx;
    longint ry;
    longint along;
    longint across;
    longint distance;
    longint radius;
    sx = longint'($signed(record[15:0]));
    sy = longint'($signed(record[31:16]));
    ux = longint'($signed(record[47:32]));
    uy = longint'($signed(record[63:48]));
    if (record[REC_RECT]) return sx <= cx && cx <= ux && sy <= cy && cy <= uy;
    rx = cx - sx;
    ry = cy - sy;
    along = (rx * ux + ry * uy) >>> 14;
    across = (rx * uy - ry * ux) >>> 14;
    if (along < 0) distance = along;
    else if (along > longint'(record[REC_LEN +: LEN_BITS])) distance = along - longint'(record[REC_LEN +: LEN_BITS]);
    else distance = 0;
    radius = longint'(record[REC_HX +: HALF_BITS]);
    return distance * distance + across * across <= radius * radius;
  endfunction

  // Kinds: 0 any size anywhere, 1 small and near the tile, 2 an axis-parallel capsule with a pixel center exactly
  // on or one sixteenth past its edge, 3 a wide steep trace across the band whose box holds pixels far from it
  task automatic sweep_record(input int tile, input int kind, output logic [127:0] record,
                              output logic [2:0] group_first, output logic [2:0] group_last);
    int hx;
    int hy;
    int half;
    int sx;
    int sy;
    int ex;
    int ey;
    int ux;
    int uy;
    int length;
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    int xf;
    int xl;
    int yf;
    int yl;
    bit rectangle;
    bit found;
    found = 1'b0;
    while (!found) begin
      rectangle = kind != 2 && sweep_range(0, 2) == 0;
      if (kind == 0) begin
        hx = sweep_half();
        hy = sweep_half();
      end else if (kind == 3) begin
        rectangle = 1'b0;
        hx = sweep_range(2500, 4095);
        hy = sweep_range(0, 4095);
      end else begin
        hx = sweep_range(kind == 2 ? 16 : 0, kind == 2 ? 400 : 80);
        hy = sweep_range(0, 80);
      end
      half = hx > hy ? hx : hy;
      if (kind == 2) begin
        int cx;
        int cy;
        int along;
        int side;
        cx = 16 * (32 * tile + sweep_range(0, 31)) + 8;
        cy = 16 * sweep_range(0, 31) + 8;
        length = sweep_range(0, 300);
        case (sweep_range(0, 4))
          0: along = length + 1;
          1: along = -1;
          2: along = length;
          3: along = 0;
          default: along = length + 2;
        endcase
        side = sweep_range(0, 1) == 0 ? hx : -hx;
        ux = 0;
        uy = 0;
        if (sweep_range(0, 1) == 0) begin
          ux = sweep_range(0, 1) == 0 ? 16384 : -16384;
          sx = cx - (ux > 0 ? along : -along);
          sy = cy + side;
          ex = sx + (ux > 0 ? length : -length);
          ey = sy;
        end else begin
          uy = sweep_range(0, 1) == 0 ? 16384 : -16384;
          sy = cy - (uy > 0 ? along : -along);
          sx = cx + side;
          ey = sy + (uy > 0 ? length : -length);
          ex = sx;
        end
      end else if (kind == 3) begin
        sx = 512 * tile + sweep_range(-9000, 9000);
        ex = sx + sweep_range(-4000, 4000);
        sy = sweep_range(0, 1) == 0 ? -half - 16 : 512 + half + 16;
        ey = sy < 0 ? 512 + half + 16 : -half - 16;
      end else begin
        if (kind == 0) begin
          sx = sweep_range(-half - 16, 16384 + half + 16);
          if (sweep_range(0, 1) == 0) sx = 512 * tile + sweep_range(-3000, 3000);
        end else begin
          sx = 512 * tile + sweep_range(-40, 552);
        end
        sy = sweep_range(-half - 16, 512 + half + 16);
        ex = kind == 0 ? sweep_range(-half - 16, 16384 + half + 16) : sx + sweep_range(-400, 400);
        ey = kind == 0 ? sweep_range(-half - 16, 512 + half + 16) : sy + sweep_range(-300, 300);
        case (sweep_range(0, 3))
          0: begin
            ex = sx;
            ey = sy;
          end
          1: ex = sx;
          2: ey = sy;
          default: if (rectangle) ey = sy;
        endcase
      end

      xmin = (sx < ex ? sx : ex) - hx;
      xmax = (sx > ex ? sx : ex) + hx;
      ymin = (sy < ey ? sy : ey) - (rectangle ? hy : hx);
      ymax = (sy > ey ? sy : ey) + (rectangle ? hy : hx);
      xf = floor_shift(xmin + 7, 4);
      xl = floor_shift(xmax - 8, 4);
      yf = floor_shift(ymin + 7, 4);
      yl = floor_shift(ymax - 8, 4);
      if (xf < 0) xf = 0;
      if (xl > 1023) xl = 1023;
      if (yf < 0) yf = 0;
      if (yl > 31) yl = 31;
      found = xf <= xl && yf <= yl && (xf >> 5) <= tile && tile <= (xl >> 5);
      if (sx < -half - 16 || sx > 16384 + half + 16 || ex < -half - 16 || ex > 16384 + half + 16
          || sy < -half - 16 || sy > 512 + half + 16 || ey < -half - 16 || ey > 512 + half + 16)
        found = 1'b0;
    end

    record = '0;
    if (rectangle) begin
      record[15:0] = 16'(xmin);
      record[31:16] = 16'(ymin);
      record[47:32] = 16'(xmax);
      record[63:48] = 16'(ymax);
    end else begin
      record[15:0] = 16'(sx);
      record[31:16] = 16'(sy);
      if (kind == 2) begin
        record[47:32] = 16'(ux);
        record[63:48] = 16'(uy);
        record[REC_LEN +: LEN_BITS] = LEN_BITS'(length);
      end else begin
        real dx;
        real dy;
        real distance;
        dx = real'(ex - sx);
        dy = real'(ey - sy);
        distance = $sqrt(dx * dx + dy * dy);
        if (distance == 0.0) begin
          record[47:32] = 16'd16384;
        end else begin
          record[47:32] = 16'($rtoi($floor(dx / distance * 16384.0 + 0.5)));
          record[63:48] = 16'($rtoi($floor(dy / distance * 16384.0 + 0.5)));
          record[REC_LEN +: LEN_BITS] = LEN_BITS'($rtoi($floor(distance + 0.5)));
        end
      end
    end
    record[REC_HX +: HALF_BITS] = HALF_BITS'(hx);
    record[REC_HY +: HALF_BITS] = HALF_BITS'(hy);
    record[REC_RECT] = rectangle;
    record[REC_DARK] = sweep_range(0, 3) != 0;
    record[REC_XFIRST +: COL_BITS] = COL_BITS'(xf);
    record[REC_XLAST +: COL_BITS] = COL_BITS'(xl);
    group_first = 3'(yf >> 2);
    group_last = 3'(yl >> 2);
  endtask

  // Sweep commands and the rows they must drain
  logic [31:0] sweep_bitmap [0:31];
  int sweep_count = 0;

  task automatic sweep_add(input logic [127:0] record, input int tile, input logic band,
                           input logic [2:0] group_first, input logic [2:0] group_last);
    int first_column;
    int last_column;
    sweep_count++;
    commands[sweep_count] = {3'b000, 1'b0, band, group_last, group_first, 5'(tile), record};
    first_column = int'(record[REC_XFIRST +: COL_BITS]);
    last_column = int'(record[REC_XLAST +: COL_BITS]);
    for (int y = 4 * int'(group_first); y <= 4 * int'(group_last) + 3; y++) begin
      for (int i = 0; i < 32; i++) begin
        int x;
        x = 32 * tile + i;
        if (x >= first_column && x <= last_column && pixel_inside(record, 16 * x + 8, 16 * y + 8))
          sweep_bitmap[y][i] = record[REC_DARK];
      end
    end
  endtask

  task automatic sweep_drain(input int tile, input logic band);
    sweep_count++;
    commands[sweep_count] = {3'b000, 1'b1, band, 3'b000, 3'b000, 5'(tile), 128'b0};
    for (int r = 0; r < 32; r++) begin
      row_total++;
      rows[row_total] = {1'b0, band, 5'(tile), 5'(r), sweep_bitmap[r]};
      sweep_bitmap[r] = '0;
    end
  endtask

  // A record of the tile taken out of the contract: its groups reversed, or its columns left of the tile,
  // right of it or empty. Its geometry still covers the tile, so a pixel painted in error shows.
  task automatic sweep_out_of_contract(input int tile, inout logic [127:0] record, inout logic [2:0] group_first,
                                       inout logic [2:0] group_last);
    int first_column;
    int last_column;
    int choice;
    first_column = int'(record[REC_XFIRST +: COL_BITS]);
    last_column = int'(record[REC_XLAST +: COL_BITS]);
    choice = sweep_range(0, 3);
    if (choice == 1 && tile == 0) choice = 2;
    if (choice == 2 && tile == 31) choice = 3;
    case (choice)
      0: begin
        logic [2:0] swap;
        if (group_first == group_last) begin
          if (group_first == 3'd0) group_first = 3'(sweep_range(1, 7));
          else group_last = 3'(sweep_range(0, int'(group_first) - 1));
        end else begin
          swap = group_first;
          group_first = group_last;
          group_last = swap;
        end
      end
      1: begin
        last_column = sweep_range(0, 1) == 0 ? 32 * tile - 1 : sweep_range(0, 32 * tile - 1);
        first_column = sweep_range(0, last_column);
      end
      2: begin
        first_column = sweep_range(0, 1) == 0 ? 32 * tile + 32 : sweep_range(32 * tile + 32, 1023);
        last_column = sweep_range(first_column, 1023);
      end
      default: begin
        first_column = sweep_range(32 * tile + 1, 32 * tile + 31);
        last_column = sweep_range(32 * tile - 1 < 0 ? 0 : 32 * tile - 1, first_column - 1);
        if (sweep_range(0, 1) == 0) begin
          logic [2:0] swap;
          swap = group_first;
          group_first = group_last;
          group_last = swap;
        end
      end
    endcase
    record[REC_XFIRST +: COL_BITS] = COL_BITS'(first_column);
    record[REC_XLAST +: COL_BITS] = COL_BITS'(last_column);
  endtask

  task automatic generate_sweep(input int tiles);
    row_total = 0;
    for (int r = 0; r < 32; r++) sweep_bitmap[r] = '0;
    for (int k = 0; k < tiles; k++) begin
      int tile;
      int records;
      logic band;
      int style;
      tile = sweep_range(0, 31);
      style = sweep_range(0, 2);
      records = style == 0 ? 1 : style == 1 ? sweep_range(3, 8) : sweep_range(1, 6);
      band = 1'(sweep_range(0, 1));
      for (int n = 0; n < records; n++) begin
        logic [127:0] record;
        logic [2:0] group_first;
        logic [2:0] group_last;
        sweep_record(tile, style == 1 ? 1 + sweep_range(0, 1) : style == 0 ? 3 * sweep_range(0, 1) : 0, record,
                     group_first, group_last);

        // out-of-contract records between the others, one or two at a time
        if (sweep_range(0, 3) == 0) begin
          int extra;
          extra = sweep_range(1, 2);
          for (int m = 0; m < extra; m++) begin
            logic [127:0] outside_record;
            logic [2:0] outside_first;
            logic [2:0] outside_last;
            outside_record = record;
            outside_first = group_first;
            outside_last = group_last;
            sweep_out_of_contract(tile, outside_record, outside_first, outside_last);
            sweep_add(outside_record, tile, band, outside_first, outside_last);
          end
        end
        sweep_add(record, tile, band, group_first, group_last);
      end
      // and sometimes one just before the drain
      if (sweep_range(0, 5) == 0) begin
        logic [127:0] record;
        logic [2:0] group_first;
        logic [2:0] group_last;
        sweep_record(tile, 0, record, group_first, group_last);
        sweep_out_of_contract(tile, record, group_first, group_last);
        sweep_add(record, tile, band, group_first, group_last);
      end
      sweep_drain(tile, band);
    end
    command_total = sweep_count;
    commands[0] = 144'(sweep_count);
    rows[0] = 44'(row_total);
  endtask

  function automatic longint square_root(input longint value);
    longint root;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  // A round record whose pixel in the given lane lies just inside or just outside it, past the start (region
  // 0), past the end (1) or beside the segment (2). The radius is chosen so that one sixteenth more distance
  // moves an inside pixel out, and one sixteenth less moves an outside pixel in. Near records put the pixel one
  // sixteenth past either end.
  task automatic sweep_edge(input int tile, input int group, input int lane, input int region, input bit inner,
                            input bit near, output logic [127:0] record);
    longint ux;
    longint uy;
    longint rx;
    longint ry;
    longint along;
    longint across;
    longint distance;
    longint sum;
    longint radius;
    int column;
    int row;
    int run;
    int sx;
    int sy;
    int ex;
    int ey;
    int length;
    int along_target;
    int across_target;
    bit found;
    found = 1'b0;
    while (!found) begin
      case (sweep_range(0, 3))
        0: begin
          ux = sweep_range(0, 1) == 0 ? 16384 : -16384;
          uy = 0;
          if (sweep_range(0, 1) == 0) begin
            uy = ux;
            ux = 0;
          end
        end
        default: begin
          ux = sweep_range(-16384, 16384);
          uy = longint'($floor($sqrt(real'(16384 * 16384 - ux * ux)) + 0.5));
          if (sweep_range(0, 1) == 0) uy = -uy;
        end
      endcase
      run = sweep_range(0, RUNS_PER_ROW - 1);
      column = 32 * tile + run * LANES + lane;
      row = 4 * group + sweep_range(0, 3);
      distance = near ? 1 : sweep_range(2, 200);
      length = sweep_range(0, 300);
      across_target = sweep_range(-250, 250);
      along_target = region == 0 ? -int'(distance) : region == 1 ? length + int'(distance) : sweep_range(0, length);
      rx = (longint'(along_target) * ux + longint'(across_target) * uy + 8192) >>> 14;
      ry = (longint'(along_target) * uy - longint'(across_target) * ux + 8192) >>> 14;
      sx = 16 * column + 8 - int'(rx);
      sy = 16 * row + 8 - int'(ry);
      along = (rx * ux + ry * uy) >>> 14;
      across = (rx * uy - ry * ux) >>> 14;

      // length and radius from the exact sums
      found = 1'b1;
      if (region == 0) begin
        distance = -along;
        if (along >= 0) found = 1'b0;
      end else if (region == 1) begin
        length = int'(along - distance);
        if (length < 0) found = 1'b0;
      end else begin
        distance = 0;
        if (along < 0) found = 1'b0;
        if (length < along) length = int'(along);
      end
      sum = distance * distance + across * across;
      if (inner) begin
        radius = square_root(sum);
        if (radius * radius < sum) radius++;
        if (radius * radius >= sum + 2 * distance + 1) found = 1'b0;
      end else begin
        radius = sum > 0 ? square_root(sum - 1) : -1;
        if (radius < 0 || (distance > 0 && radius * radius < sum - 2 * distance + 1)) found = 1'b0;
      end
      if (radius > 4095) found = 1'b0;
      ex = sx + int'((longint'(length) * ux) >>> 14);
      ey = sy + int'((longint'(length) * uy) >>> 14);
      if (sx < -radius - 16 || sx > 16384 + radius + 16 || ex < -radius - 16 || ex > 16384 + radius + 16
          || sy < -radius - 16 || sy > 512 + radius + 16 || ey < -radius - 16 || ey > 512 + radius + 16)
        found = 1'b0;
    end

    record = '0;
    record[15:0] = 16'(sx);
    record[31:16] = 16'(sy);
    record[47:32] = 16'(ux);
    record[63:48] = 16'(uy);
    record[REC_LEN +: LEN_BITS] = LEN_BITS'(length);
    record[REC_HX +: HALF_BITS] = HALF_BITS'(radius);
    record[REC_HY +: HALF_BITS] = HALF_BITS'(sweep_range(0, int'(radius)));
    record[REC_DARK] = 1'b1;
    record[REC_XFIRST +: COL_BITS] = COL_BITS'(32 * tile + run * LANES);
    record[REC_XLAST +: COL_BITS] = COL_BITS'(32 * tile + run * LANES + LANES - 1);
  endtask

  // A rectangle whose box edges fall on or next to pixel centers, with columns that need not match the box:
  // the box may start or end inside the columns, or lie wholly right or left of the tile
  task automatic sweep_box(input int tile, input int group, output logic [127:0] record);
    int box_first;
    int box_last;
    int row_first;
    int row_last;
    int first_column;
    int last_column;
    case (sweep_range(0, 3))
      0: box_first = 32 * tile + sweep_range(-40, 40);
      1: box_first = 32 * tile + 128 + sweep_range(0, 32) + 256 * sweep_range(0, 1);
      2: box_first = 32 * tile - 128 - sweep_range(0, 32);
      default: box_first = 32 * tile + sweep_range(0, 31);
    endcase
    box_last = box_first + sweep_range(-1, 60);
    row_first = 4 * group + sweep_range(-6, 3);
    row_last = row_first + sweep_range(-1, 8);
    first_column = 32 * tile + sweep_range(0, 12);
    last_column = 32 * tile + 31 - sweep_range(0, 12);
    record = '0;
    record[15:0] = 16'(16 * box_first + 8 - sweep_range(0, 15));
    record[31:16] = 16'(16 * row_first + 8 - sweep_range(0, 15));
    record[47:32] = 16'(16 * box_last + 8 + sweep_range(0, 15));
    record[63:48] = 16'(16 * row_last + 8 + sweep_range(0, 15));
    if (sweep_range(0, 3) == 0) record[15:0] = record[15:0] + 16'd1;
    if (sweep_range(0, 3) == 0) record[47:32] = record[47:32] - 16'd1;
    record[REC_HX +: HALF_BITS] = HALF_BITS'(sweep_range(0, 4095));
    record[REC_HY +: HALF_BITS] = HALF_BITS'(sweep_range(0, 4095));
    record[REC_RECT] = 1'b1;
    record[REC_DARK] = 1'b1;
    record[REC_XFIRST +: COL_BITS] = COL_BITS'(first_column);
    record[REC_XLAST +: COL_BITS] = COL_BITS'(last_column);
  endtask

  // Directed edge records: every lane, region and side of the edge in each pass, one record a group so that
  // none paints over another, and one tile of rectangles a pass
  task automatic generate_edges(input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      int tile;
      int group;
      logic band;
      group = 0;
      tile = sweep_range(0, 26);
      band = 1'(sweep_range(0, 1));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int region = 0; region < 3; region++) begin
          for (int side = 0; side < 2; side++) begin
            logic [127:0] record;
            sweep_edge(tile, group, lane, region, side == 0, pass % 2 == 0 && region != 2, record);
            sweep_add(record, tile, band, 3'(group), 3'(group));
            group++;
            if (group == 8) begin
              sweep_drain(tile, band);
              group = 0;
              tile = sweep_range(0, 26);
              band = 1'(sweep_range(0, 1));
            end
          end
        end
      end
      if (group != 0) sweep_drain(tile, band);
      for (group = 0; group < 8; group++) begin
        logic [127:0] record;
        sweep_box(tile, group, record);
        sweep_add(record, tile, band, 3'(group), 3'(group));
      end
      sweep_drain(tile, band);
    end
    command_total = sweep_count;
    commands[0] = 144'(sweep_count);
    rows[0] = 44'(row_total);
  endtask

  task automatic apply_reset(input int cycles);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Record latency: the earliest drain that still shows a lone record's first run
  task automatic measure_latency();
    logic [143:0] record;
    logic [143:0] drain;
    logic [31:0] first_run;
    logic [31:0] expected [0:31];
    logic [31:0] probe [0:31];
    int first_row;
    int run;
    int latency;
    int offset [0:LATENCY_PROBES-1];
    bit shown [0:LATENCY_PROBES-1];

    record = commands[1];
    drain = commands[2];
    if (record[140] || !drain[140] || row_total != 32) begin
      fail("latency case is not one record and a drain");
      return;
    end
    for (int r = 0; r < 32; r++) expected[r] = rows[1 + r][31:0];
    first_row = 4 * int'(record[135:133]);
    run = (int'(record[REC_XFIRST +: COL_BITS]) > 32 * int'(record[132:128]))
          ? (int'(record[REC_XFIRST +: COL_BITS]) - 32 * int'(record[132:128])) / LANES : 0;
    first_run = '0;
    for (int k = 0; k < LANES; k++) first_run[run * LANES + k] = 1'b1;
    if ((expected[first_row] & first_run) == '0) begin
      fail("latency case paints nothing in its first run");
      return;
    end

    latency = -1;
    for (int p = 0; p < LATENCY_PROBES; p++) begin
      int record_cycle;
      present(record);
      record_cycle = accept_cycle[accepted - 1];
      while (cycle < record_cycle + p) idle();
      capture = 1'b1;
      captured_count = 0;
      present(drain);
      offset[p] = accept_cycle[accepted - 1] - record_cycle + first_row;
      wait_rows(2000);
      for (int r = 0; r < 32; r++) probe[r] = captured[r];

      // a later drain shows what is left; a run written at or after the probe's read of its row may or may
      // not be left
      repeat (20) idle();
      captured_count = 0;
      present(drain);
      wait_rows(2000);
      capture = 1'b0;
      for (int r = 0; r < 32; r++) begin
        if ((probe[r] | captured[r]) != expected[r] && !(r == first_row && probe[r] == '0 && captured[r] == '0))
          fail($sformatf("probe %0d row %0d: drains gave %08h and %08h, model %08h", p, r, probe[r], captured[r], expected[r]));
        if ((probe[r] & captured[r]) != '0)
          fail($sformatf("probe %0d row %0d: the drain left %08h behind", p, r, probe[r] & captured[r]));
      end
      shown[p] = (probe[first_row] & first_run) == (expected[first_row] & first_run);
      if (!shown[p] && (probe[first_row] & first_run) != '0)
        fail($sformatf("probe %0d shows part of a run", p));
      if (shown[p] && (latency < 0 || offset[p] < latency)) latency = offset[p];
      $display("probe %0d: drain %0d cycles after the record, first run %s", p, offset[p] - first_row,
               shown[p] ? "shown" : "not shown");
      repeat (4) idle();
    end

    if (latency < 0) begin
      fail("no drain showed the record");
      return;
    end

    for (int p = 0; p < LATENCY_PROBES; p++)
      if (offset[p] >= latency && !shown[p]) fail($sformatf("a drain %0d cycles after the record missed it", offset[p]));
    if (offset[0] >= latency) $display("note: the engine took no drain early enough to miss the record");
    $display("FIGURE record_latency %0d", latency);
    if (latency != RECORD_LATENCY) fail($sformatf("record latency %0d, rast_pkg says %0d", latency, RECORD_LATENCY));
    if (latency > 10) fail("record latency above the specification's 10 cycles");
  endtask

  // Reset in mid-traffic: once with runs in flight, once in a drain
  task automatic reset_in_traffic();
    int first_drain;
    first_drain = 0;
    for (int i = command_total; i >= 1; i--) if (commands[i][140]) first_drain = i;
    if (first_drain < 2) begin
      fail("reset case does not start with records and a drain");
      return;
    end

    // runs in flight
    capture = 1'b1;
    captured_count = 0;
    replay(1, first_drain - 1);
    rec_valid = 1'b1;
    apply_reset(3);
    present(commands[first_drain]);
    wait_rows(2000);
    for (int r = 0; r < 32; r++) if (captured[r] != '0) fail($sformatf("row %0d not cleared by reset", r));

    // in a drain
    captured_count = 0;
    replay(1, first_drain);
    while (captured_count < 10) idle();
    for (int r = 0; r < 10; r++)
      if (captured[r] != rows[1 + r][31:0]) fail($sformatf("row %0d before reset is %08h, model %08h", r, captured[r], rows[1 + r][31:0]));
    rec_valid = 1'b1;
    apply_reset(2);
    captured_count = 0;
    present(commands[first_drain]);
    wait_rows(2000);
    for (int r = 0; r < 32; r++) if (captured[r] != '0) fail($sformatf("row %0d not cleared by reset in a drain", r));
    capture = 1'b0;
    rows_seen = 0;
  endtask

  // Test sequence
  initial begin
    string case_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gaps = $test$plusargs("gaps");
    stalls = $test$plusargs("stalls");
    driver_random = 32'h9e37_79b9 ^ seed;
    ready_random = 32'h85eb_ca6b ^ (seed << 4);
    sweep_random = 32'h27d4_eb2f ^ (seed << 9);
    case_name = test_name == "reset" ? "random" : test_name;
    if (test_name == "sweep") begin
      generate_sweep(200);
      generate_edges(8);
    end
    else load_case(case_name);

    #1;
    core_rst_n = 1'b0;
    repeat (4) idle();
    core_rst_n = 1'b1;
    repeat (2) idle();

    if (test_name == "reset") reset_in_traffic();
    replay(1, command_total);
    wait_rows(4000);
    repeat (20) idle();
    if (rows_seen != row_total) fail($sformatf("%0d rows drained, case has %0d", rows_seen, row_total));

    if (test_name == "latency") begin
      measure_latency();
    end
    if (test_name == "backtoback") begin
      $display("%0d records followed the record before them with no gap", gapless_records);
      if (gapless_records == 0) fail("no records back to back");
    end
    if (test_name == "sweep") begin
      $display("%0d out-of-contract records, the records behind them waited %0d to %0d cycles", outside_records,
               outside_walk_least, outside_walk_most);
      if (outside_records == 0 || outside_walk_least < 0) fail("no out-of-contract record with a record waiting behind it");
    end
    if (test_name == "whole") begin
      if (tile_interval_count == 0) fail("no back-to-back whole-tile records");
      $display("FIGURE tile_cycles %0d", tile_interval);
      if (tile_interval != WHOLE_TILE_RUNS) fail($sformatf("whole-tile record cost %0d cycles, not %0d", tile_interval, WHOLE_TILE_RUNS));
    end
    $display("FIGURE lanes %0d", LANES);

    $display("%0d commands, %0d rows, %0d cycles", command_total, rows_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
