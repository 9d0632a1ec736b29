// Unit testbench of parameter_unit against product words from the reference model.
module parameter_tb;

  localparam int MAXIMUM = 8192;
  localparam int LATENCY = 45;          // ticks from the taking edge to the first edge that sees param_valid
  localparam int FRAME = 15;            // a result may wait up to one frame less a cycle to start
  localparam int TIMEOUT = 2000000;
  localparam logic [95:0] RESET_THRESHOLDS = {12'd2048, 12'd2503, 12'd2276, 12'd1820,
                                              12'd2162, 12'd1934, 12'd3686, 12'd2048};

  // CLOCKS AND RESET
  // The unit's clock is gated as in klodzko, and freeze is raised only in the
  // cycle after a word is taken, as product_output does.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate = 1'b0;
  logic gated_clk;
  logic freeze = 1'b0;
  int   cycle = 0;
  int   ticks = 0;

  always #5 clk = !clk;

  assign gated_clk = clk && gate;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge gated_clk) begin
    ticks <= ticks + 1;
  end

  // UNIT
  logic         result_valid = 1'b0;
  logic [74:0]  result_lambda = '0;
  logic [107:0] result_v = '0;
  logic [27:0]  result_tag = '0;
  logic [95:0]  thresholds = RESET_THRESHOLDS;
  logic [95:0]  pending_thresholds = '0;
  logic         pending_valid = 1'b0;
  logic         promote;
  logic         param_valid;
  logic [63:0]  param_word;
  logic         param_first;
  logic         param_last;
  logic         active;

  parameter_unit dut (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .result_valid       (result_valid),
    .result_lambda      (result_lambda),
    .result_v           (result_v),
    .result_tag         (result_tag),
    .thresholds         (thresholds),
    .pending_thresholds (pending_thresholds),
    .pending_valid      (pending_valid),
    .promote            (promote),
    .param_valid        (param_valid),
    .param_word         (param_word),
    .param_first        (param_first),
    .param_last         (param_last),
    .active             (active)
  );

  always @(negedge clk) begin
    gate <= (result_valid || active) && !freeze;
  end

  // VECTORS
  logic [383:0] vectors [MAXIMUM];
  int           count = 0;
  string        path;

  function automatic logic [7:0] gap_of(int index);
    return vectors[index][383:376];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "parameter_tb: no +vectors=FILE");
    end
    for (int index = 0; index < MAXIMUM; index++) begin
      vectors[index] = '0;
    end
    $readmemh(path, vectors);
    while (count < MAXIMUM && gap_of(count) != 8'd0) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "parameter_tb: no vectors in %s", path);
    end
  end

  // STIMULUS AND CONFIGURATION
  int issued = 0;
  int waited = 100;
  int freeze_left = 0;
  int expected [$];
  int taken_tick [$];
  int freezes = 0;
  int promotions = 0;
  logic promote_last = 1'b0;
  logic freeze_next;

  always @(posedge clk) begin
    if (rst_n) begin
      freeze_next = freeze;
      if (freeze && freeze_left <= 1) begin
        freeze_next = 1'b0;
      end
      if (!freeze && param_valid && ($urandom % 3 == 0)) begin
        freeze_next = 1'b1;
        freeze_left <= 1 + $urandom % 40;
        freezes <= freezes + 1;
      end else if (freeze) begin
        freeze_left <= freeze_left - 1;
      end
      freeze <= freeze_next;

      result_valid <= 1'b0;
      if (!freeze_next && issued < count && waited >= int'(gap_of(issued))) begin
        result_valid <= 1'b1;
        result_lambda <= vectors[issued][374:300];
        result_v <= vectors[issued][299:192];
        result_tag <= vectors[issued][191:164];
        if (vectors[issued][375]) begin
          pending_thresholds <= vectors[issued][163:68];
          pending_valid <= 1'b1;
        end
        expected.push_back(issued);
        issued <= issued + 1;
        waited <= 1;
      end else if (!freeze_next) begin
        waited <= waited + 1;
      end

      // config_regs makes the pending set active on the rising edge of promote
      promote_last <= promote;
      if (promote && !promote_last) begin
        thresholds <= pending_thresholds;
        pending_valid <= 1'b0;
        promotions <= promotions + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (result_valid && gate) begin
      taken_tick.push_back(ticks);
    end
  end

  // CHECKS
  int   checked = 0;
  int   errors = 0;
  logic param_valid_last = 1'b0;

  always @(posedge clk) begin
    param_valid_last <= param_valid;
    if (param_valid && param_valid_last) begin
      $error("parameter_tb: param_valid high for more than one cycle at cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (promote && !param_valid) begin
      $error("parameter_tb: promote without param_valid at cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (param_valid && !param_valid_last) begin
      if (expected.size() == 0) begin
        $error("parameter_tb: unexpected word %h at cycle %0d", param_word, cycle);
        errors <= errors + 1;
      end else begin
        automatic int index = expected.pop_front();
        automatic int taken = taken_tick.pop_front();
        automatic logic [63:0] word = vectors[index][67:4];
        automatic logic first = vectors[index][166];
        automatic logic last = vectors[index][167];
        automatic logic promoted = vectors[index][3];
        if (param_word !== word || param_first !== first || param_last !== last || promote !== promoted) begin
          $error("parameter_tb: result %0d gave %h first %b last %b promote %b, expected %h %b %b %b",
                 index, param_word, param_first, param_last, promote, word, first, last, promoted);
          errors <= errors + 1;
        end
        if (ticks - taken < LATENCY || ticks - taken >= LATENCY + FRAME) begin
          $error("parameter_tb: result %0d took %0d ticks", index, ticks - taken);
          errors <= errors + 1;
        end
        checked <= checked + 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (!(checked == count && !active && !param_valid) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (active || gate) begin
      $error("parameter_tb: clock still enabled after the last word");
      errors++;
    end
    if (checked != count || expected.size() != 0) begin
      $error("parameter_tb: %0d of %0d words checked", checked, count);
      errors++;
    end
    if (freezes == 0 || promotions == 0) begin
      $error("parameter_tb: %0d freezes and %0d promotions exercised", freezes, promotions);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "parameter_tb: FAIL, %0d errors", errors);
    end
    $display("parameter_tb: PASS, %0d words, %0d promotions, %0d freezes, %0d cycles",
             checked, promotions, freezes, cycle);
    $finish;
  end

endmodule
