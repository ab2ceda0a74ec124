// Update queue slots during reset

module update_fifo_reset (
  input logic        rst_n,
  input logic        local_push,
  input logic [73:0] local_push_data,
  input logic        local_pop,
  input logic        mirror_push,
  input logic [65:0] mirror_push_data,
  input logic        mirror_pop
);

  logic        clk;
  logic        started = 1'b0;
  logic        was_reset;
  logic [73:0] local_reset_data;
  logic [65:0] mirror_reset_data;

  formal_clock u_clock (
    .clk(clk)
  );

  wcd_update_fifo #(
    .WIDTH    (74),
    .POINTER_W(3)
  ) u_local (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (local_push),
    .push_data (local_push_data),
    .head_valid(),
    .head_data (),
    .pop       (local_pop)
  );

  wcd_update_fifo #(
    .WIDTH    (66),
    .POINTER_W(3)
  ) u_mirror (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (mirror_push),
    .push_data (mirror_push_data),
    .head_valid(),
    .head_data (),
    .pop       (mirror_pop)
  );

  // note what each queue offered its slots in the last cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_reset <= !rst_n;
    local_reset_data <= local_push_data;
    mirror_reset_data <= mirror_push_data;
  end

  // Every clock gate opens while its reset is asserted, so every slot of both queues
  // takes the data in its port in each cycle of reset.
  for (genvar slot = 0; slot < 8; slot++) begin : g_check
    always_ff @(posedge clk) begin
      if (started && was_reset) begin
        assert (u_local.g_slot[slot].slot_data == local_reset_data);
        assert (u_mirror.g_slot[slot].slot_data == mirror_reset_data);
      end
    end
  end

endmodule
