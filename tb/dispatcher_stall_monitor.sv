// Dispatcher stall monitor, bound into the dispatcher for the project's bench monitor check
// The dispatcher fetches a record only when its engine will take it by the time it lands, so the stall
// on a landing that meets a full output register must never fire. The monitor counts the landings and
// the landings onto a full register, and fails the run if the stall ever holds.
module dispatcher_stall_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       f2_valid,
  input logic [1:0] f2_engine,
  input logic [3:0] out_valid,
  input logic [3:0] rec_ready
);

  int stalls = 0;
  int landings = 0;
  int full_landings = 0;

  always @(posedge clk) begin
    if (rst_n && f2_valid) begin
      landings++;
      if (out_valid[f2_engine]) begin
        full_landings++;
      end
      if (out_valid[f2_engine] && !rec_ready[f2_engine]) begin
        stalls++;
        $display("ERROR dispatcher stall on engine %0d at %0t", f2_engine, $time);
      end
    end
  end

  final begin
    $display("STALL MONITOR stalls %0d landings %0d full_landings %0d", stalls, landings, full_landings);
  end

endmodule

bind dispatcher dispatcher_stall_monitor u_stall_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .f2_valid(f2_valid),
  .f2_engine(f2_engine),
  .out_valid(out_valid),
  .rec_ready(rec_ready)
);
