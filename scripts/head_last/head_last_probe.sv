// For scripts/head_last/run_head_last.sh only; the bench itself never looks
// inside the design. In the specification's Enqueue section, only a last
// sixth or an abort that finds both enqueue entries taken waits, so a sixth
// that moves to the head and is not the last is asked for in the same cycle
// whenever it is decided, accepted and not cut. The probe counts those
// cycles in each port_in and fails on any such sixth that is not asked for.
module head_last_probe (
  input logic clk,
  input logic rst_n,
  input logic move,
  input logic queue_head_last,
  input logic queue_head_abort,
  input logic next_decided,
  input logic next_accept,
  input logic enq_waiting,
  input logic request
);
  int unsigned waiting_moves;
  int unsigned moves;
  int unsigned waiting_cycles;
  int unsigned waiting_any_moves;

  always @(posedge clk) begin
    if (rst_n && enq_waiting) begin
      waiting_cycles++;
      if (move) begin
        waiting_any_moves++;
      end
    end
    if (rst_n && move && !queue_head_last && !queue_head_abort && next_decided && next_accept) begin
      moves++;
      if (enq_waiting) begin
        waiting_moves++;
        if (!request) begin
          $error("head_last_probe %m: a sixth that is not the last waited for the enqueue entries");
        end
      end
    end
  end

  // after the bench's verdict, so each line starts with '- ' as the bench's notes do
  final begin
    $display("- head_last %m moves %0d waiting_cycles %0d waiting_any_moves %0d waiting_moves %0d",
             moves, waiting_cycles, waiting_any_moves, waiting_moves);
  end
endmodule

bind port_in head_last_probe u_head_last_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .move             (move),
  .queue_head_last  (queue_head_last),
  .queue_head_abort (queue_head_abort),
  .next_decided     (next_decided),
  .next_accept      (next_accept),
  .enq_waiting      (enq_waiting),
  .request          (request)
);
