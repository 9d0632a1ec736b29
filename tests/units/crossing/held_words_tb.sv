// Staging reads across the register port with the held words as late at the core as their bounds allow.
`timescale 1ns/1ps

module held_words_tb;

  localparam real CORE_PERIOD = 8.33;
  localparam real LEAD = 0.01;  // reg_clk edge ahead of the core edge that first samples the request

  // DELAYS
  // Each held word reaches the core this long after the reg_clk edge that loads it, and the request reaches the
  // first synchronizer stage with no delay, so that stage takes it LEAD after the word starts to change.
  real write_delay;
  real address_delay;
  real data_delay;

  initial begin
    if (!$value$plusargs("write_delay=%f", write_delay) || !$value$plusargs("address_delay=%f", address_delay)
        || !$value$plusargs("data_delay=%f", data_delay)) begin
      $display("FAIL: +write_delay, +address_delay and +data_delay are needed");
      $finish;
    end
    $display("held word delays: write %.3f ns, address %.3f ns, data %.3f ns", write_delay, address_delay,
             data_delay);
  end

  // CLOCKS
  // reg_clk runs at five core periods, each of its rising edges LEAD ahead of a core rising edge.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 2 + 2 * CORE_PERIOD - LEAD);
    forever begin
      reg_clk = 1'b1;
      #(2.5 * CORE_PERIOD);
      reg_clk = 1'b0;
      #(2.5 * CORE_PERIOD);
    end
  end

  // DEVICE
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic [31:0]  reg_rdata;
  logic         cfg_req;
  logic         port_write;
  logic [7:0]   port_addr;
  logic [31:0]  port_wdata;
  logic         core_write;
  logic [7:0]   core_addr;
  logic [31:0]  core_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         run;
  logic         copy_armed;
  logic         first_pending;
  logic [511:0] coef;
  logic [95:0]  thresholds;
  logic [95:0]  pending_thresholds;
  logic         pending_valid;
  logic         status_busy;
  logic         status_error;

  register_port u_register_port (
    .clk       (core_clk),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .cfg_req   (cfg_req),
    .cfg_write (port_write),
    .cfg_addr  (port_addr),
    .cfg_wdata (port_wdata),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata)
  );

  // Transport delays, so that every change arrives however close the next one follows.
  always @(port_write) core_write <= #(write_delay) port_write;
  always @(port_addr) core_addr <= #(address_delay) port_addr;
  always @(port_wdata) core_wdata <= #(data_delay) port_wdata;

  config_regs #(
    .ENGINES (1)
  ) u_config_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (core_write),
    .cfg_addr           (core_addr),
    .cfg_wdata          (core_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .copy_taken         (1'b0),
    .scene_copy         (1'b0),
    .promote            (1'b0),
    .param_valid        (1'b0),
    .param_first        (1'b0),
    .pixel_taken        (1'b0),
    .product_sent       (1'b0),
    .error_orphan       (1'b0),
    .error_first        (1'b0),
    .error_last         (1'b0),
    .run                (run),
    .copy_armed         (copy_armed),
    .first_pending      (first_pending),
    .coef               (coef),
    .thresholds         (thresholds),
    .pending_thresholds (pending_thresholds),
    .pending_valid      (pending_valid),
    .status_busy        (status_busy),
    .status_error       (status_error)
  );

  // HOST
  // The host changes its outputs 1 ns after a reg_clk edge, and the port takes the access at the next edge.
  int failures = 0;
  int reads = 0;

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (!reg_ack);
    #1;
    value = reg_rdata;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    reads++;
    if (value !== expected) begin
      failures++;
      $display("FAIL: read of 0x%02h returned 0x%08h, expected 0x%08h", address, value, expected);
    end
  endtask

  // STAGING WORDS
  // Every address differs from the one before it in the bits that select the staging word.
  localparam int WORDS = 8;
  localparam logic [7:0] ADDRESSES [WORDS] = '{8'h12, 8'h15, 8'h1A, 8'h20, 8'h1F, 8'h23, 8'h10, 8'h27};

  function automatic logic [31:0] pattern(input logic [7:0] address);
    logic [31:0] word;
    word = {4{address ^ 8'h5A}};
    return address[5] ? {20'd0, word[11:0]} : word;
  endfunction

  initial begin
    #100;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100;

    foreach (ADDRESSES[index]) write_register(ADDRESSES[index], pattern(ADDRESSES[index]));
    for (int round = 0; round < 3; round++) begin
      foreach (ADDRESSES[index]) read_register(ADDRESSES[index], pattern(ADDRESSES[index]));
      read_register(8'h00, 32'h4B50_0101);
    end

    if (failures == 0) begin
      $display("HELD WORDS PASS: %0d reads", reads);
    end else begin
      $display("HELD WORDS FAIL: %0d of %0d reads", failures, reads);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
