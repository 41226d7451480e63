// Four-phase register port on reg_clk, performing each access once in the core clock domain.
// The request and the acknowledge cross through two-flop synchronizers. The command and the
// read data cross as held words, taken only when the synchronized handshake says they are stable.
// The core side of the handshake is reset by reg_rst_core alone, so a core reset holds an access
// back but never repeats or loses it.
module wkv_reg_port (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        reg_rst_core,
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Port registers
  logic        port_req;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    port_req <= reg_req;
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // Request side
  // After a reset a request counts only if reg_req was low in the cycle in
  // which reg_rst_n rose, or later. The extra request flop lines reg_req up
  // with the reset synchronizer, so a request raised together with the release
  // is still taken. One held high across the reset is ignored until the
  // requester drops it and raises it again.
  logic port_req_prev;
  logic req_armed;
  logic handshake_req;
  logic ack_crossed;
  logic read_load;
  logic [31:0] read_hold;

  always_ff @(posedge reg_clk) begin
    port_req_prev <= port_req;
    req_armed <= !port_req_prev | (req_armed & !reg_rst);
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      handshake_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      handshake_req <= port_req & (handshake_req | (req_armed & !reg_ack));
      reg_ack <= ack_crossed & (reg_ack | handshake_req);
    end
  end

  // Read data
  assign read_load = handshake_req & !reg_ack & ack_crossed;

  always_ff @(posedge reg_clk) begin
    if (read_load) begin
      reg_rdata <= read_hold;
    end
  end

  // Crossings
  // Neither synchronizer is reset. After its own reset each side must see
  // the other's true level at once, because a synchronizer cleared to zero
  // would show a stale request or acknowledge as a fresh one two cycles later.
  logic req_crossed;
  logic core_ack;

  wkv_sync u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (handshake_req),
    .q   (req_crossed)
  );

  wkv_sync u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (core_ack),
    .q   (ack_crossed)
  );

  // Core side
  // After reg_rst_core the core waits for the request to be seen low before
  // it takes one, so a request still high from before the reset is not
  // performed a second time.
  logic core_armed;
  logic command_take;
  logic command_valid;

  assign command_take = req_crossed & core_armed & !core_ack;
  assign acc_valid = command_valid & !core_ack & !core_rst;

  always_ff @(posedge clk) begin
    if (reg_rst_core) begin
      core_armed <= 1'b0;
      command_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_armed <= core_armed | !req_crossed;
      command_valid <= command_take;
      core_ack <= req_crossed & (core_ack | acc_valid);
    end
  end

  // Command
  always_ff @(posedge clk) begin
    if (command_take) begin
      acc_write <= port_write;
      acc_addr <= port_addr;
      acc_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_hold <= acc_write ? 32'd0 : acc_rdata;
    end
  end

endmodule
