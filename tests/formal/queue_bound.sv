// Flag queue bound

module queue_bound_check (
  input logic       rst_n,
  input logic       pass_active,
  input logic [1:0] queue_head,
  input logic [1:0] queue_tail,
  input logic [2:0] queue_count,
  input logic [3:0] root,
  input logic [3:0] inverse_root,
  input logic [3:0] error_root
);

  always_comb begin
    if (rst_n) begin
      assert (queue_count <= 3'd3);

      // Induction needs these helpers, which are proved along with the bound. The tail runs ahead
      // of the head by the count, and the queue and the flag pipeline are empty between passes,
      // when the lanes' clock stops.
      assert (queue_tail == 2'(queue_head + queue_count));
      cover (queue_count == 3'd3);
      if (!pass_active) begin
        assert (queue_count == 3'd0 && root == 4'd0 && inverse_root == 4'd0 && error_root == 4'd0);
      end
    end
  end

endmodule

bind chien_forney queue_bound_check u_queue_bound_check (
  .rst_n        (rst_n),
  .pass_active  (pass_active),
  .queue_head   (queue_head),
  .queue_tail   (queue_tail),
  .queue_count  (queue_count),
  .root         (root),
  .inverse_root (inverse_root),
  .error_root   (error_root)
);
