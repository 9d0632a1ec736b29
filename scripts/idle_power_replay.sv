`timescale 1ns/1ps

// Replays the recorded inputs of a testbench run into the netlist and writes the activity of one window.
module idle_power_replay;

  logic [187:0] inputs = '0;

  wire core_clk, reg_clk, core_rst_n, reg_rst_n, pix_valid, pix_first, pix_last, prod_ready, reg_req, reg_write;
  wire scan_mode, scan_en;
  wire [127:0] pix_data;
  wire [7:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [7:0] scan_in;
  wire pix_ready, prod_valid, prod_first, prod_last, reg_ack, status_busy, status_error;
  wire [63:0] prod_data;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  assign {core_clk, reg_clk, core_rst_n, reg_rst_n, pix_valid, pix_data, pix_first, pix_last, prod_ready, reg_req,
          reg_write, reg_addr, reg_wdata, scan_mode, scan_en, scan_in} = inputs;

  klodzko dut (.*);

  // REPLAY
  string record;
  int record_file;
  longint now_ps = 0;
  longint at_ps;
  real delay_ns;
  logic [187:0] value;

  initial begin
    if (!$value$plusargs("record=%s", record)) begin
      $display("WINDOW error: no +record");
      $finish;
    end
    record_file = $fopen(record, "r");
    while ($fscanf(record_file, "%h %h\n", at_ps, value) == 2) begin
      if (at_ps > now_ps) begin
        delay_ns = real'(at_ps - now_ps) / 1000.0;
        #(delay_ns);
        now_ps = at_ps;
      end
      inputs = value;
    end
    $display("WINDOW error: the record ends at %0d ps", now_ps);
    $finish;
  end

  // WORKLOAD WINDOW
  // The same count as in the testbench run, which shows that the replay follows it.
  int first_product = 1024;
  int last_product = 1280;
  int products = 0;

  initial begin
    void'($value$plusargs("first_product=%d", first_product));
    void'($value$plusargs("last_product=%d", last_product));
  end

  always @(posedge core_clk) begin
    if (prod_valid && prod_ready) begin
      products++;
      if (products == first_product) $display("WINDOW workload_start_ns %.3f", $realtime);
      if (products == last_product) $display("WINDOW workload_end_ns %.3f", $realtime);
    end
  end

  // ACTIVITY DUMP
  string saif;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("saif=%s", saif) || !$value$plusargs("from_ns=%f", from_ns)
        || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("WINDOW error: the replay needs +saif, +from_ns and +to_ns");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, dut);
    $display("WINDOW dump_start_ns %.3f", $realtime);
    #(to_ns - from_ns);
    $display("WINDOW dump_end_ns %.3f", $realtime);
    $finish;
  end

endmodule
