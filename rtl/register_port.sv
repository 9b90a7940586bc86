// Register port, reg_clk side

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // Host
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Handshake with the core
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic acknowledge_seen;
  logic take;
  logic finish;

  synchronizer #(
    .ASYNC_RESET(1'b1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d(acknowledge_level),
    .q(acknowledge_seen)
  );

  // Raise a request only when both levels are low
  // The host still holds a finished request in its reg_ack cycle, so no
  // request is taken then. After a core reset the acknowledge can fall in that
  // very cycle. The fields are not loaded during reset, so that a core that is
  // taking them as the reset arrives still sees them stable.
  assign take = reg_req && !request_level && !acknowledge_seen && !reg_ack && !reg_rst;
  assign finish = request_level && acknowledge_seen;

  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      request_level <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      held_write <= reg_write;
      held_address[15:2] <= reg_addr[15:2];
      held_wdata <= reg_wdata;
    end
  end

  // Drop the byte lanes, which no register uses
  assign held_address[1:0] = 2'b00;

  // Complete the transfer for one cycle
  // reg_ack falls at once with the port's reset, like the request level.
  always_ff @(posedge reg_clk or posedge reg_rst) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

endmodule
