// Formatter read port and the four band bitmap macros.
// A request registered in cycle n + 1 reads the even and odd macro of the
// readable buffer at one address. Their data are captured beside the macros
// in cycle n + 3 and leave the fmt_rdata register in cycle n + 4. The band
// writer's registers drive the macros of the other buffer.
module read_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fmt_req,
  input  logic [8:0]       fmt_addr,
  output logic             fmt_rvalid,
  output logic [63:0]      fmt_rdata,

  input  logic             read_open,
  input  logic             read_buffer,

  input  logic [3:0]       write,
  input  logic [3:0][8:0]  write_address,
  input  logic [3:0][31:0] write_data
);

  // request registers
  logic       request;
  logic [8:0] address;
  logic       serve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= fmt_req;
    end
  end

  always_ff @(posedge clk) begin
    address <= fmt_addr;
  end

  assign serve = request && read_open;

  // macro m holds buffer m / 2 and tile parity m % 2
  logic [3:0]       macro_read;
  logic [3:0]       captured;
  logic [3:0][31:0] capture;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [31:0] macro_data;
    logic        capture_clk;
    logic [31:0] data;

    assign macro_read[macro] = serve && read_buffer == 1'(macro / 2);

    sram_512x32 u_bitmap (
      .clk(clk),
      .write(write[macro]),
      .read(macro_read[macro]),
      .address(write[macro] ? write_address[macro] : address),
      .write_data(write_data[macro]),
      .read_data(macro_data)
    );

    clock_gate u_gate (
      .clk(clk),
      .enable(captured[macro]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data <= macro_data;
    end

    assign capture[macro] = data;
  end

  // data stage
  logic       read_valid;
  logic       read_high;
  logic       output_enable;
  logic       output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      read_valid <= 1'b0;
      read_high <= 1'b0;
      fmt_rvalid <= 1'b0;
    end else begin
      captured <= macro_read;
      read_valid <= captured != 4'd0;
      read_high <= captured[3] || captured[2];
      fmt_rvalid <= read_valid;
    end
  end

  assign output_enable = read_valid || fmt_rvalid;

  clock_gate u_gate_output (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_rdata <= '0;
    end else if (!read_valid) begin
      fmt_rdata <= '0;
    end else if (read_high) begin
      fmt_rdata <= {capture[3], capture[2]};
    end else begin
      fmt_rdata <= {capture[1], capture[0]};
    end
  end

endmodule
