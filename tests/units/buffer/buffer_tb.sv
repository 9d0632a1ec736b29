// Testbench of line_buffer and boxcar against the slots, rows and windows written by golden.py.
module buffer_tb;

  localparam int MAX_SLOTS = 16384;
  localparam int MAX_WINDOWS = 16384;
  localparam int ROW_LATENCY = 4;
  localparam int WINDOW_LATENCY = 2;

  logic [31:0]   counts [2];
  logic [166:0]  slots [MAX_SLOTS];
  logic [1030:0] rows [MAX_SLOTS];   // {lb_tag, lb_rows}
  logic [219:0]  windows [MAX_WINDOWS];
  int            slot_count;
  int            window_count;

  // CLOCK AND GATE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable_latched;
  logic gated_clk;
  logic coh_valid = 1'b0;
  logic lb_active;
  logic boxcar_active;

  always #4 clk = ~clk;

  // The units run on a gated clock as in the block, so that a missing active bit stops them and shows up as a
  // mismatch.
  always_latch begin
    if (!clk) begin
      enable_latched = coh_valid | lb_active | boxcar_active;
    end
  end

  assign gated_clk = clk & enable_latched;

  // UNITS
  logic [143:0]  coh_terms = '0;
  logic [22:0]   coh_tag = '0;
  logic          lb_valid;
  logic [1007:0] lb_rows;
  logic [22:0]   lb_tag;
  logic          window_valid;
  logic [197:0]  window_sums;
  logic [3:0]    window_flags;

  line_buffer u_line_buffer (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .coh_valid (coh_valid),
    .coh_terms (coh_terms),
    .coh_tag   (coh_tag),
    .lb_valid  (lb_valid),
    .lb_rows   (lb_rows),
    .lb_tag    (lb_tag),
    .active    (lb_active)
  );

  boxcar u_boxcar (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .lb_valid     (lb_valid),
    .lb_rows      (lb_rows),
    .lb_tag       (lb_tag),
    .window_valid (window_valid),
    .window_sums  (window_sums),
    .window_flags (window_flags),
    .active       (boxcar_active)
  );

  // SLOTS
  int cycle = 0;
  int slot_cycle [MAX_SLOTS];
  int row_cycle [MAX_SLOTS];
  int rows_seen = 0;
  int windows_seen = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    $readmemh("counts.hex", counts);
    $readmemh("slots.hex", slots);
    $readmemh("rows.hex", rows);
    $readmemh("windows.hex", windows);
    slot_count = int'(counts[0]);
    window_count = int'(counts[1]);
    if (slot_count == 0 || slot_count > MAX_SLOTS || window_count == 0 || window_count > MAX_WINDOWS) begin
      $fatal(1, "bad counts: %0d slots, %0d windows", slot_count, window_count);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int slot = 0; slot < slot_count; slot++) begin
      // slots at least 16 cycles apart, with an occasional long pause that lets the clock stop
      if ($urandom_range(0, 99) == 0) begin
        repeat (200) @(negedge clk);
      end else begin
        repeat (15 + $urandom_range(0, 4)) @(negedge clk);
      end
      coh_valid = 1'b1;
      coh_tag = slots[slot][166:144];
      coh_terms = slots[slot][143:0];
      slot_cycle[slot] = cycle;
      @(negedge clk);
      coh_valid = 1'b0;
      coh_tag = 23'(~slots[slot][166:144]);
      coh_terms = ~slots[slot][143:0];
    end

    repeat (100) @(negedge clk);
    if (rows_seen != slot_count) begin
      $display("ERROR: %0d row sets seen, %0d expected", rows_seen, slot_count);
      errors++;
    end
    if (windows_seen != window_count) begin
      $display("ERROR: %0d windows seen, %0d expected", windows_seen, window_count);
      errors++;
    end
    if (enable_latched) begin
      $display("ERROR: clock still enabled after the last window");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d slots, %0d windows, slot to rows %0d cycles, rows to first window %0d cycles",
             slot_count, window_count, ROW_LATENCY, WINDOW_LATENCY);
    $finish;
  end

  // CHECKS
  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && lb_valid) begin
      if (rows_seen >= slot_count) begin
        report("rows without a slot");
      end else begin
        if (cycle - slot_cycle[rows_seen] != ROW_LATENCY) begin
          report($sformatf("slot %0d rows after %0d cycles", rows_seen, cycle - slot_cycle[rows_seen]));
        end
        if (lb_tag != rows[rows_seen][1030:1008]) begin
          report($sformatf("slot %0d tag %h, expected %h", rows_seen, lb_tag, rows[rows_seen][1030:1008]));
        end
        for (int row = 0; row < 7; row++) begin
          if (lb_rows[144*row +: 144] != rows[rows_seen][144*row +: 144]) begin
            report($sformatf("slot %0d rows, part %0d: %h, expected %h", rows_seen, row, lb_rows[144*row +: 144],
                             rows[rows_seen][144*row +: 144]));
          end
        end
        row_cycle[rows_seen] = cycle;
      end
      rows_seen++;
    end

    if (rst_n && window_valid) begin
      if (windows_seen >= window_count) begin
        report("window not expected");
      end else begin
        int slot;
        int offset;
        slot = int'(windows[windows_seen][219:204]);
        offset = int'(windows[windows_seen][203:202]);
        if (slot >= rows_seen || cycle - row_cycle[slot] != WINDOW_LATENCY + offset) begin
          report($sformatf("window %0d of slot %0d at the wrong cycle", windows_seen, slot));
        end
        if (window_sums != windows[windows_seen][197:0] || window_flags != windows[windows_seen][201:198]) begin
          report($sformatf("window %0d of slot %0d: sums %h flags %b, expected %h flags %b", windows_seen, slot,
                           window_sums, window_flags, windows[windows_seen][197:0],
                           windows[windows_seen][201:198]));
        end
      end
      windows_seen++;
    end
  end

endmodule
