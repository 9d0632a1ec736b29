// Four-phase register port on reg_clk and its crossing into the core domain.
module register_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  // REQUEST
  logic request;
  logic done_synced;
  logic take;

  // A request is taken only while the core's done is low, which also keeps a
  // new access out until the core has finished one abandoned by a port reset.
  assign take = reg_req && !request && !reg_ack && !done_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (!reg_req) begin
      request <= 1'b0;
    end
  end

  // Held words have no reset, so a port reset cannot change them while the
  // core is sampling them.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      cfg_write <= reg_write;
      cfg_addr <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  // CROSSINGS
  // Neither synchronizer takes the reset of its own domain. The core sees at once
  // a request that outlasts a core reset, and after a port reset the done level
  // still holds off the take condition above.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (cfg_req)
  );

  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (cfg_done),
    .q     (done_synced)
  );

  // ACKNOWLEDGE
  logic done_seen;

  assign done_seen = request && done_synced && !reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (done_seen) begin
      reg_ack <= 1'b1;
    end else if (!request && !done_synced) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (done_seen) begin
      reg_rdata <= cfg_rdata;
    end
  end

endmodule
