// Unit testbench of pixel_input, calibration and coherency against the Python golden.
module frontend_tb;

  localparam int MAXIMUM = 16384;
  localparam int CAL_LATENCY = 20;
  localparam int COH_LATENCY = 12;
  localparam int RETURN_PERIOD = 20;    // one dispatch start every 20 cycles, slower than slots
  localparam int TIMEOUT = 500000;

  // CLOCKS AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "frontend_tb: FAIL, timeout with %0d of %0d slots", slots, expected_counts[1]);
    end
  end

  // UNITS

  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [127:0] pix_data = '0;
  logic         pix_first = 1'b0;
  logic         pix_last = 1'b0;
  logic         run = 1'b0;
  logic         credit_return = 1'b0;
  logic         slot_valid;
  logic [127:0] slot_data;
  logic [22:0]  slot_tag;
  logic         scene_copy;
  logic         pixel_taken;
  logic         error_orphan;
  logic         error_first;
  logic         error_last;
  logic [511:0] coef;
  logic         cal_valid;
  logic [127:0] cal_data;
  logic [22:0]  cal_tag;
  logic         cal_active;
  logic         coh_valid;
  logic [143:0] coh_terms;
  logic [22:0]  coh_tag;
  logic         coh_active;

  pixel_input pixel_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .run           (run),
    .credit_return (credit_return),
    .slot_valid    (slot_valid),
    .slot_data     (slot_data),
    .slot_tag      (slot_tag),
    .scene_copy    (scene_copy),
    .pixel_taken   (pixel_taken),
    .error_orphan  (error_orphan),
    .error_first   (error_first),
    .error_last    (error_last)
  );

  // Calibration and coherency run on a gated clock as in the block, so a missing
  // active bit shows up as a wrong or missing result.
  logic front_enable;
  logic enable_latched;
  logic clk_front;

  assign front_enable = slot_valid | cal_active | coh_active;

  always_latch begin
    if (!clk) begin
      enable_latched = front_enable;
    end
  end

  assign clk_front = clk & enable_latched;

  calibration calibration (
    .clk        (clk_front),
    .rst_n      (rst_n),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_tag   (slot_tag),
    .coef       (coef),
    .cal_valid  (cal_valid),
    .cal_data   (cal_data),
    .cal_tag    (cal_tag),
    .active     (cal_active)
  );

  coherency coherency (
    .clk       (clk_front),
    .rst_n     (rst_n),
    .cal_valid (cal_valid),
    .cal_data  (cal_data),
    .cal_tag   (cal_tag),
    .coh_valid (coh_valid),
    .coh_terms (coh_terms),
    .coh_tag   (coh_tag),
    .active    (coh_active)
  );

  // GOLDEN FILES

  logic [127:0] stimulus_data [MAXIMUM];
  logic [33:0]  stimulus_control [MAXIMUM];
  logic [511:0] coefficient_sets [6];
  logic [151:0] expected_slots [MAXIMUM];
  logic [127:0] expected_calibrated [MAXIMUM];
  logic [143:0] expected_terms [MAXIMUM];
  logic [31:0]  expected_counts [8];

  initial begin
    $readmemh("stimulus_data.hex", stimulus_data);
    $readmemh("stimulus_control.hex", stimulus_control);
    $readmemh("coefficients.hex", coefficient_sets);
    $readmemh("slots.hex", expected_slots);
    $readmemh("calibrated.hex", expected_calibrated);
    $readmemh("terms.hex", expected_terms);
    $readmemh("counts.hex", expected_counts);
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("frontend_tb: cycle %0d: %s", cycle, message);
    if (failures > 20) begin
      $fatal(1, "frontend_tb: too many failures");
    end
  endtask

  // COEFFICIENT BANK

  // The bank changes on the edge after scene_copy, as in the configuration registers.
  // Outside the 16 cycles after each slot the bench drives noise, so a read out of turn fails.
  int bank = 0;
  int window = 0;

  always @(posedge clk) begin
    if (scene_copy) begin
      bank <= bank + 1;
    end
    if (slot_valid) begin
      window <= 16;
    end else if (window > 0) begin
      window <= window - 1;
    end
  end

  always @(negedge clk) begin
    if (window > 0) begin
      coef = coefficient_sets[bank];
    end else begin
      for (int i = 0; i < 16; i++) begin
        coef[32 * i +: 32] = $urandom;
      end
    end
  end

  // DISPATCH CREDITS

  int outstanding = 0;
  int windows = 0;
  int return_timer = 0;

  always @(posedge clk) begin
    int spent;
    spent = 0;
    if (slot_valid && slot_tag[20]) begin
      spent = (slot_tag[8:0] == 9'd511) ? 4 : int'(slot_tag[8:0] >= 9'd3);
    end
    windows += spent;
    outstanding += spent - int'(credit_return);
    if (outstanding > 8) begin
      fail($sformatf("%0d windows outstanding against 8 credits", outstanding));
    end
    return_timer = (return_timer == 0) ? RETURN_PERIOD - 1 : return_timer - 1;
    credit_return <= (return_timer == 0) && (outstanding > 0);
  end

  // SLOT CHECK

  int slots = 0;
  int last_slot = -100;
  int slot_cycle [MAXIMUM];

  always @(posedge clk) begin
    if (scene_copy && !slot_valid) begin
      fail("scene_copy without slot_valid");
    end
    if (slot_valid) begin
      if (slots >= int'(expected_counts[1])) begin
        fail("slot beyond the expected sequence");
      end else if ({scene_copy, slot_tag, slot_data} != expected_slots[slots]) begin
        fail($sformatf("slot %0d: copy %0b tag %06h, expected copy %0b tag %06h, data %s", slots, scene_copy,
                       slot_tag, expected_slots[slots][151], expected_slots[slots][150:128],
                       (slot_data == expected_slots[slots][127:0]) ? "equal" : "differs"));
      end
      if (cycle - last_slot < 16) begin
        fail($sformatf("slot %0d only %0d cycles after the previous one", slots, cycle - last_slot));
      end
      slot_cycle[slots % MAXIMUM] = cycle;
      last_slot = cycle;
      slots++;
    end
  end

  // CALIBRATION CHECK

  int calibrated = 0;
  int cal_cycle [MAXIMUM];

  always @(posedge clk) begin
    if (cal_valid) begin
      if (calibrated >= slots) begin
        fail("cal_valid without a slot");
      end else begin
        if (cal_data != expected_calibrated[calibrated]) begin
          fail($sformatf("calibrated %0d: %032h, expected %032h", calibrated, cal_data,
                         expected_calibrated[calibrated]));
        end
        if (cal_tag != expected_slots[calibrated][150:128]) begin
          fail($sformatf("calibrated %0d: tag %06h", calibrated, cal_tag));
        end
        if (cycle - slot_cycle[calibrated] != CAL_LATENCY) begin
          fail($sformatf("calibrated %0d after %0d cycles", calibrated, cycle - slot_cycle[calibrated]));
        end
      end
      cal_cycle[calibrated % MAXIMUM] = cycle;
      calibrated++;
    end
  end

  // COHERENCY CHECK

  int coherent = 0;

  always @(posedge clk) begin
    if (coh_valid) begin
      if (coherent >= calibrated) begin
        fail("coh_valid without a calibrated pixel");
      end else begin
        if (coh_terms != expected_terms[coherent]) begin
          fail($sformatf("terms %0d: %036h, expected %036h", coherent, coh_terms, expected_terms[coherent]));
        end
        if (coh_tag != expected_slots[coherent][150:128]) begin
          fail($sformatf("terms %0d: tag %06h", coherent, coh_tag));
        end
        if (cycle - cal_cycle[coherent] != COH_LATENCY) begin
          fail($sformatf("terms %0d after %0d cycles", coherent, cycle - cal_cycle[coherent]));
        end
      end
      coherent++;
    end else if (coherent > 0 && (coh_terms != expected_terms[coherent - 1]
                                  || coh_tag != expected_slots[coherent - 1][150:128])) begin
      fail($sformatf("terms %0d changed before the next coh_valid", coherent - 1));
    end
  end

  // STROBE COUNTS

  int taken = 0;
  int orphans = 0;
  int misplaced_first = 0;
  int misplaced_last = 0;
  int copies = 0;

  always @(posedge clk) begin
    taken += int'(pixel_taken);
    orphans += int'(error_orphan);
    misplaced_first += int'(error_first);
    misplaced_last += int'(error_last);
    copies += int'(scene_copy);
    if (!rst_n && pix_ready) begin
      fail("pix_ready high in reset");
    end
  end

  // PIXEL SOURCE

  initial begin
    int wait_slots;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Offer a pixel with RUN low; it must not be taken.
    pix_valid = 1'b1;
    pix_data = stimulus_data[0];
    repeat (40) begin
      @(negedge clk);
      if (pix_ready) begin
        fail("pix_ready high with RUN low");
      end
    end
    run = 1'b1;

    for (int n = 0; n < int'(expected_counts[0]); n++) begin
      wait_slots = int'(stimulus_control[n][33:2]);
      if (wait_slots > 0) begin
        pix_valid = 1'b0;
        while (slots < wait_slots) begin
          @(negedge clk);
        end
        repeat (64) @(negedge clk);
      end
      pix_valid = 1'b1;
      pix_data = stimulus_data[n];
      pix_first = stimulus_control[n][1];
      pix_last = stimulus_control[n][0];
      while (!pix_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    pix_valid = 1'b0;

    while (coherent < int'(expected_counts[1])) begin
      @(negedge clk);
    end
    repeat (2000) @(negedge clk);

    // FINAL COUNTS
    if (slots != int'(expected_counts[1]) || calibrated != slots || coherent != slots) begin
      fail($sformatf("%0d slots, %0d calibrated, %0d terms, expected %0d", slots, calibrated, coherent,
                     expected_counts[1]));
    end
    if (windows != int'(expected_counts[2]) || outstanding != 0) begin
      fail($sformatf("%0d windows, %0d outstanding, expected %0d", windows, outstanding, expected_counts[2]));
    end
    if (taken != int'(expected_counts[3])) begin
      fail($sformatf("%0d pixels taken, expected %0d", taken, expected_counts[3]));
    end
    if (orphans != int'(expected_counts[4]) || misplaced_first != int'(expected_counts[5])
        || misplaced_last != int'(expected_counts[6])) begin
      fail($sformatf("errors orphan %0d first %0d last %0d", orphans, misplaced_first, misplaced_last));
    end
    if (copies != int'(expected_counts[7])) begin
      fail($sformatf("%0d scene copies, expected %0d", copies, expected_counts[7]));
    end
    if (cal_active || coh_active) begin
      fail("active still high when idle");
    end

    if (failures > 0) begin
      $fatal(1, "frontend_tb: FAIL, %0d failures", failures);
    end
    $display("frontend_tb: PASS, %0d slots, %0d windows, latency %0d + %0d cycles, %0d cycles in all", slots,
             windows, CAL_LATENCY, COH_LATENCY, cycle);
    $finish;
  end

endmodule
