module lsu_apb
  import lsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             core_ready,
  input  logic [PORTS-1:0] completed,
  input  logic             miss_sent
);

  // resets and status into pclk
  logic apb_rst_n;
  logic core_alive;
  logic ready_seen;
  logic ack_seen;
  logic snapshot_ack;

  // the pin level is synchronized as data, so the raw reset reaches the first stage only
  lsu_sync u_apb_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (presetn),
    .q    (apb_rst_n)
  );

  // The core's state is not reset from the APB side: the two synchronizers refill from the core within two
  // pclk edges, so the APB side sees the core as it is from the first cycle after an APB reset.
  lsu_sync u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_alive)
  );

  lsu_sync u_ready_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_ready),
    .q    (ready_seen)
  );

  lsu_sync u_ack_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (snapshot_ack),
    .q    (ack_seen)
  );

  // register access
  logic count_enable_reg;
  logic ask;
  logic ask_misses;
  logic [31:0] snapshot;
  logic [9:0] word;
  logic access;
  logic mapped;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & !apb_pready & !ask;
  assign mapped = word[9:2] == 8'd0;

  always_comb begin
    case (word[1:0])
      2'd0: read_value = {31'd0, count_enable_reg};
      2'd1: read_value = {30'd0, !core_alive, ready_seen};
      default: read_value = 32'd0;
    endcase
  end

  // Counter reads wait for the core to copy the counter into the snapshot, and
  // complete at once with 0 while the core is in reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      count_enable_reg <= 1'b1;
      ask <= 1'b0;
      ask_misses <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      if (ask) begin
        if (!core_alive) begin
          ask <= 1'b0;
          apb_pready <= 1'b1;
        end else if (ack_seen) begin
          ask <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= snapshot;
        end
      end else if (access) begin
        if (!mapped) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (apb_pwrite) begin
          apb_pready <= 1'b1;
          if (word[1:0] == 2'd0) begin
            count_enable_reg <= apb_pwdata[0];
          end
        end else if (!word[1]) begin
          apb_pready <= 1'b1;
          apb_prdata <= read_value;
        end else if (!core_alive) begin
          apb_pready <= 1'b1;
        end else if (!ack_seen) begin
          ask <= 1'b1;
          ask_misses <= word[0];
        end
      end
    end
  end

  // core side of the counter handshake
  logic apb_alive;
  logic handshake_rst_n;
  logic ask_seen;
  logic [31:0] accesses;
  logic [31:0] misses;

  // The clk side of the handshake follows the request through a core reset and is reset by the APB reset
  // alone, so the snapshot is loaded once for each request and held until the request falls.
  lsu_sync u_apb_alive_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (apb_rst_n),
    .q    (apb_alive)
  );

  assign handshake_rst_n = apb_alive;

  lsu_sync u_ask_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (ask),
    .q    (ask_seen)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= ask_seen;
    end
  end

  // ask_misses is held by pclk for as long as ask is high. The snapshot is read only after the
  // acknowledge, so it needs no reset.
  always_ff @(posedge clk) begin
    if (ask_seen && !snapshot_ack) begin
      snapshot <= ask_misses ? misses : accesses;
    end
  end

  // counters
  logic count_enable;

  lsu_sync #(
    .RESET_VALUE(1'b1)
  ) u_count_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (count_enable_reg),
    .q    (count_enable)
  );

  // The completions reach the counter a cycle late, since they come from the
  // lanes at the far end of the partition.
  logic [2:0] completed_count;
  logic [2:0] completed_seen;

  always_comb begin
    completed_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      completed_count = completed_count + 3'(completed[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_seen <= '0;
    end else begin
      completed_seen <= completed_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accesses <= '0;
      misses <= '0;
    end else if (count_enable) begin
      accesses <= accesses + 32'(completed_seen);
      misses <= misses + 32'(miss_sent);
    end
  end

endmodule
