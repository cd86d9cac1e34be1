module lsu_fill
  import lsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [LINE_BITS-1:0]          fill_addr,
  input  logic [1:0]                    fill_way,
  input  logic [511:0]                  fill_data,
  output logic                          evict_valid,
  input  logic                          evict_ready,
  output logic [LINE_BITS-1:0]          evict_addr,
  output logic [511:0]                  evict_data,
  input  logic [BANKS-1:0]              bank_ready,
  output logic                          fill_req,
  input  logic                          fill_go,
  output logic                          fill_done,
  output logic                          fill_open,
  output logic [LINE_BITS-1:0]          fill_line,
  output logic                          cmd_start,
  output logic [SET_BITS-1:0]           cmd_set,
  output logic [TAG_BITS-1:0]           cmd_tag,
  output logic [1:0]                    cmd_way,
  output logic [BANKS-1:0][127:0]       cmd_share,
  input  logic [BANKS-1:0]              vic_valid,
  input  logic [BANKS-1:0]              vic_present,
  input  logic                          vic_line_valid,
  input  logic [TAG_BITS-1:0]           vic_tag,
  input  logic [BANKS-1:0]              vic_dirty,
  input  logic [BANKS-1:0][127:0]       vic_share
);

  logic                 fill_waiting;
  logic                 fill_busy;
  logic [LINE_BITS-1:0] line;
  logic [1:0]           way;
  logic [511:0]         data;
  logic                 accept;
  logic                 start;
  logic                 victim_seen;
  logic                 evict_load;
  logic                 evict_taken;
  logic                 fill_held_next;
  logic                 evict_valid_next;

  assign accept = fill_valid & fill_ready;
  assign start = fill_go & fill_waiting;
  // victims are awaited rather than counted, which leaves room for the register stage on the way to the banks
  assign victim_seen = fill_busy & (&vic_valid);
  assign evict_load = victim_seen & !(|vic_present) & vic_line_valid & (|vic_dirty);
  assign evict_taken = evict_valid & evict_ready;

  // fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting <= 1'b0;
      fill_busy <= 1'b0;
      cmd_start <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      cmd_start <= start;
      fill_done <= victim_seen;
      if (accept) begin
        fill_waiting <= 1'b1;
      end else if (start) begin
        fill_waiting <= 1'b0;
      end
      if (start) begin
        fill_busy <= 1'b1;
      end else if (victim_seen) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // the register loads in every ready cycle, so its wide enable does not wait for the late fill_valid
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      line <= fill_addr;
      way <= fill_way;
      data <= fill_data;
    end
  end

  assign fill_req = fill_waiting;
  // from acceptance until the victims are seen
  assign fill_open = fill_waiting | fill_busy;
  assign fill_line = line;
  assign cmd_set = line[SET_BITS-1:0];
  assign cmd_tag = line[LINE_BITS-1:SET_BITS];
  assign cmd_way = way;
  assign cmd_share = data;

  // evict buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_addr <= '0;
      evict_data <= '0;
    end else if (evict_load) begin
      evict_valid <= 1'b1;
      evict_addr <= {vic_tag, line[SET_BITS-1:0]};
      evict_data <= vic_share;
    end else if (evict_taken) begin
      evict_valid <= 1'b0;
      evict_addr <= '0;
      evict_data <= '0;
    end
  end

  // ready looks one edge ahead, so that an accepted fill closes it at once
  assign fill_held_next = (fill_waiting | fill_busy | accept) & !victim_seen;
  assign evict_valid_next = evict_load | (evict_valid & !evict_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !fill_held_next & !evict_valid_next & (&bank_ready);
    end
  end

endmodule
