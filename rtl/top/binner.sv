// Tile binner and the four bin macros.
// A record's entry is appended to every tile column of its box, one even and
// one odd tile a cycle, at the fill count of the tile's bin in the input
// buffer. A full bin drops the entry and reports an overflow. The dispatcher
// reads the other buffer's bins and a copy of its fill counts.
module binner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             input_buffer,
  input  logic             input_open,
  input  logic             flip,
  output logic             band_closed,
  output logic             bin_overflow,

  input  logic             token_valid,
  output logic             token_accept,
  input  logic [7:0]       token_index,
  input  logic             token_store,
  input  logic             token_last,
  input  logic             token_empty,
  input  logic [4:0]       token_tile_first,
  input  logic [4:0]       token_tile_last,
  input  logic [2:0]       token_group_first,
  input  logic [2:0]       token_group_last,

  input  logic [4:0]       fill_tile,
  output logic [5:0]       fill_count,
  input  logic [1:0]       read,
  input  logic [1:0][8:0]  read_address,
  output logic [1:0][15:0] entry
);

  import rast_pkg::*;

  // append job
  logic       job_active;
  logic [4:0] job_tile;
  logic [4:0] job_tile_last;
  logic [7:0] job_index;
  logic [2:0] job_group_first;
  logic [2:0] job_group_last;
  logic       job_last;
  logic       job_finish;
  logic       token_ready;
  logic       token_job;

  assign job_finish = job_active && (job_tile == job_tile_last || job_tile + 5'd1 == job_tile_last);
  assign token_ready = input_open && (!job_active || (job_finish && !job_last));
  assign token_accept = token_valid && token_ready;
  assign token_job = token_accept && token_store && !token_empty;
  assign band_closed = (token_accept && token_last && !token_job) || (job_finish && job_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
    end else if (token_job) begin
      job_active <= 1'b1;
    end else if (job_finish) begin
      job_active <= 1'b0;
    end
  end

  logic job_clk;

  clock_gate u_gate_job (
    .clk(clk),
    .enable(token_job),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_tile_last <= token_tile_last;
    job_index <= token_index;
    job_group_first <= token_group_first;
    job_group_last <= token_group_last;
    job_last <= token_last;
  end

  always_ff @(posedge clk) begin
    if (token_job) begin
      job_tile <= token_tile_first;
    end else if (job_active) begin
      job_tile <= job_tile + 5'd2;
    end
  end

  // the tile pair of this cycle, one even and one odd
  logic [1:0][4:0] pair_tile;
  logic [1:0]      pair_valid;
  logic            second_valid;
  logic [5:0]      input_fill [TILES];
  logic [5:0]      dispatch_fill [TILES];
  logic [1:0][5:0] pair_count;
  logic [1:0]      append;

  assign second_valid = job_tile != job_tile_last;
  assign pair_tile[0] = job_tile[0] ? job_tile + 5'd1 : job_tile;
  assign pair_tile[1] = {job_tile[4:1], 1'b1};
  assign pair_valid[0] = job_active && (!job_tile[0] || second_valid);
  assign pair_valid[1] = job_active && (job_tile[0] || second_valid);

  for (genvar parity = 0; parity < 2; parity++) begin : g_pair
    assign pair_count[parity] = input_fill[pair_tile[parity]];
    assign append[parity] = pair_valid[parity] && pair_count[parity] != 6'(BIN_DEPTH);
  end

  assign bin_overflow = (pair_valid[0] && !append[0]) || (pair_valid[1] && !append[1]);

  // Fill counts of the input buffer, and a copy of the closed band's counts
  // that the dispatcher reads. A flip moves the counts over and starts the
  // input side from zero. Each count has its own clock gate, so a count that
  // neither clears nor takes an append holds without a feedback choice.
  logic dispatch_fill_clk;

  for (genvar parity = 0; parity < 2; parity++) begin : g_fill
    logic [5:0] next_count;

    assign next_count = pair_count[parity] + 6'd1;

    for (genvar pair = 0; pair < TILES / 2; pair++) begin : g_count
      logic       count_clk;
      logic [5:0] count;

      clock_gate u_gate (
        .clk(clk),
        .enable(flip || (append[parity] && pair_tile[parity][4:1] == 4'(pair))),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (flip) begin
          count <= '0;
        end else begin
          count <= next_count;
        end
      end

      assign input_fill[2 * pair + parity] = count;
    end
  end

  clock_gate u_gate_dispatch_fill (
    .clk(clk),
    .enable(flip),
    .test_enable(scan_en),
    .gated_clk(dispatch_fill_clk)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_dispatch_fill
    logic [5:0] count;

    always_ff @(posedge dispatch_fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= input_fill[tile];
      end
    end

    assign dispatch_fill[tile] = count;
  end

  assign fill_count = dispatch_fill[fill_tile];

  // write registers, one for each parity
  logic [1:0]       write;
  logic             write_buffer;
  logic [1:0][8:0]  write_address;
  logic [15:0]      write_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= '0;
    end else begin
      write <= append;
    end
  end

  logic write_clk;

  clock_gate u_gate_write (
    .clk(clk),
    .enable(job_active),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buffer <= input_buffer;
    write_address[0] <= {pair_tile[0][4:1], pair_count[0][4:0]};
    write_address[1] <= {pair_tile[1][4:1], pair_count[1][4:0]};
    write_entry <= {2'b00, job_group_last, job_group_first, job_index};
  end

  // bin macros and their capture registers
  logic [1:0][1:0]       macro_read;
  logic [1:0][1:0]       captured;
  logic [1:0][1:0][15:0] macro_data;
  logic [1:0][1:0][15:0] capture;
  logic [1:0][1:0]       capture_clk;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic macro_write;

      assign macro_write = write[parity] && write_buffer == 1'(buffer);
      assign macro_read[buffer][parity] = read[parity] && input_buffer != 1'(buffer);

      sram_512x16 u_bins (
        .clk(clk),
        .write(macro_write),
        .read(macro_read[buffer][parity]),
        .address(macro_write ? write_address[parity] : read_address[parity]),
        .write_data(write_entry),
        .read_data(macro_data[buffer][parity])
      );

      clock_gate u_gate (
        .clk(clk),
        .enable(captured[buffer][parity]),
        .test_enable(scan_en),
        .gated_clk(capture_clk[buffer][parity])
      );

      // entry bits 15:14 are always zero
      logic [13:0] data;

      always_ff @(posedge capture_clk[buffer][parity]) begin
        data <= macro_data[buffer][parity][13:0];
      end

      assign capture[buffer][parity] = {2'b00, data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= macro_read;
    end
  end

  assign entry[0] = capture[!input_buffer][0];
  assign entry[1] = capture[!input_buffer][1];

endmodule
