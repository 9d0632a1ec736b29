`timescale 1ns/1ps

// Runs the top-level testbench unchanged, marks the workload window and records every input of the netlist.
module idle_power_top;

  klodzko_tb bench ();

  // WORKLOAD WINDOW
  // Products leave at the engine's rate once the pipeline is full, while pixels enter faster until the line
  // buffer backs up, so the window is counted in products.
  int first_product = 1024;
  int last_product = 1280;
  int products = 0;

  initial begin
    void'($value$plusargs("first_product=%d", first_product));
    void'($value$plusargs("last_product=%d", last_product));
  end

  always @(posedge bench.core_clk) begin
    if (bench.prod_valid === 1'b1 && bench.prod_ready) begin
      products++;
      if (products == first_product) $display("WINDOW workload_start_ns %.3f", $realtime);
      if (products == last_product) $display("WINDOW workload_end_ns %.3f", $realtime);
    end
  end

  // INPUT RECORD
  // One line for each change, with its time in picoseconds (hexadecimal), so that the replay reproduces the run exactly.
  wire [187:0] inputs = {bench.core_clk, bench.reg_clk, bench.core_rst_n, bench.reg_rst_n, bench.pix_valid,
                         bench.pix_data, bench.pix_first, bench.pix_last, bench.prod_ready, bench.reg_req,
                         bench.reg_write, bench.reg_addr, bench.reg_wdata, bench.scan_mode, bench.scan_en,
                         bench.scan_in};
  string record;
  int record_file = 0;
  real now_ns;
  longint now_ps;

  initial begin
    if ($value$plusargs("record=%s", record)) begin
      record_file = $fopen(record, "w");
      $fwrite(record_file, "0 %h\n", inputs);
    end
  end

  // $realtime is copied first, because Verilator rounds it to whole nanoseconds inside a longer expression.
  always @(inputs) begin
    if (record_file != 0) begin
      now_ns = $realtime;
      now_ps = longint'(now_ns * 1000.0);
      $fwrite(record_file, "%0h %h\n", now_ps, inputs);
    end
  end

endmodule
