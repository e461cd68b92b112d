// Host side of the link for the hand-off benches that use it.

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  host_model u_host (
    .host_clk       (host_clk),
    .rst_n          (rst_n),
    .core_cycle     (core_cycle),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid)
  );

  task automatic host_register(input logic [5:0] address, output logic [31:0] value);
    int replies;
    replies = u_host.replies.size();
    u_host.queue_read(address);
    fork
      wait (u_host.replies.size() > replies);
      #(20us);
    join_any
    disable fork;
    if (u_host.replies.size() <= replies) $fatal(1, "FAIL: no reply to the read of register 0x%02h", address);
    value = u_host.reply_value(u_host.replies[u_host.replies.size() - 1]);
  endtask
