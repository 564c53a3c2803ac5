// Setup alone against the model's records, one primitive every second cycle
module setup_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         take;
  logic         issue_valid = 1'b0;
  logic [63:0]  issue_beat0 = '0;
  logic [27:0]  issue_beat1 = '0;
  logic         out_valid;
  logic [127:0] out_record;
  logic [7:0]   out_index;
  logic         out_store;
  logic         out_last;
  logic         out_empty;
  logic [4:0]   out_tile_first;
  logic [4:0]   out_tile_last;
  logic [2:0]   out_group_first;
  logic [2:0]   out_group_last;

  always #5 clk = !clk;

  setup dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .take(take),
    .issue_valid(issue_valid),
    .issue_beat0(issue_beat0),
    .issue_beat1(issue_beat1),
    .issue_index(8'd0),
    .issue_store(1'b1),
    .issue_last(1'b0),
    .out_valid(out_valid),
    .out_accept(1'b1),
    .out_record(out_record),
    .out_index(out_index),
    .out_store(out_store),
    .out_last(out_last),
    .out_empty(out_empty),
    .out_tile_first(out_tile_first),
    .out_tile_last(out_tile_last),
    .out_group_first(out_group_first),
    .out_group_last(out_group_last)
  );

  logic [63:0]  beat0 [$];
  logic [63:0]  beat1 [$];
  logic [127:0] record [$];
  logic [19:0]  tags [$];

  initial begin
    string        vectors;
    int           file;
    int           sent;
    int           checked;
    int           errors;
    logic [63:0]  word0;
    logic [63:0]  word1;
    logic [127:0] expected;
    logic [19:0]  expected_tags;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    while ($fscanf(file, "%h %h %h %h", word0, word1, expected, expected_tags) == 4) begin
      beat0.push_back(word0);
      beat1.push_back(word1);
      record.push_back(expected);
      tags.push_back(expected_tags);
    end
    if (record.size() == 0) begin
      $fatal(1, "no vectors in %s", vectors);
    end

    sent = 0;
    checked = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // inputs change on the falling edge, outputs are read on the rising edge
    while (checked < record.size()) begin
      @(negedge clk);
      issue_valid = sent < beat0.size();
      if (issue_valid) begin
        issue_beat0 = beat0[sent];
        issue_beat1 = beat1[sent][27:0];
      end
      @(posedge clk);
      if (issue_valid && take) begin
        sent++;
      end
      if (out_valid) begin
        if (out_record !== record[checked]
            || {out_empty, out_group_first, out_group_last, out_tile_first, out_tile_last} !== tags[checked][16:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR primitive %0d: record %h, model %h", checked, out_record, record[checked]);
          end
        end
        checked++;
      end
    end

    $display("setup bench: %0d records, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "SETUP FAIL");
    end else begin
      $display("SETUP PASS");
    end
    $finish;
  end

endmodule
