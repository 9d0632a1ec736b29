// Register map, configuration banks and status on the core side of the register port.
module config_regs #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  input  logic         scene_copy,
  input  logic         promote,
  input  logic         pixel_taken,
  input  logic         product_sent,
  input  logic         error_orphan,
  input  logic         error_first,
  input  logic         error_last,
  output logic         run,
  output logic [511:0] coef,
  output logic [95:0]  thresholds,
  output logic [95:0]  pending_thresholds,
  output logic         pending_valid,
  output logic         status_busy,
  output logic         status_error
);

  localparam logic [31:0]  IDENT = {16'h4B50, 8'h01, 4'd0, 4'(ENGINES)};
  localparam logic [31:0]  UNITY = 32'h2000_0000;
  localparam logic [511:0] COEF_RESET = {UNITY, 128'd0, UNITY, 128'd0, UNITY, 128'd0, UNITY};
  localparam logic [95:0]  THRESHOLD_RESET = {12'd2048, 12'd2503, 12'd2276, 12'd1820,
                                              12'd2162, 12'd1934, 12'd3686, 12'd2048};

  // DECODE
  // The held words are stable well before the synchronized request rises, so
  // the address is decoded into registers and the access starts one cycle
  // later. This keeps the crossing words off the bank write enables.
  logic       request_settled;
  logic       access_write;
  logic       ident_select;
  logic       control_select;
  logic       commit_select;
  logic       status_select;
  logic       coef_select;
  logic       threshold_select;
  logic       mapped;
  logic [3:0] coef_index;
  logic [2:0] threshold_index;

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    ident_select <= cfg_addr == 8'h00;
    control_select <= cfg_addr == 8'h01;
    commit_select <= cfg_addr == 8'h02;
    status_select <= cfg_addr == 8'h03;
    coef_select <= cfg_addr[7:4] == 4'h1;
    threshold_select <= cfg_addr[7:3] == 5'b00100;
    mapped <= cfg_addr[7:2] == 6'd0 || cfg_addr[7:4] == 4'h1 || cfg_addr[7:3] == 5'b00100;
    coef_index <= cfg_addr[3:0];
    threshold_index <= cfg_addr[2:0];
  end

  // ACCESS
  logic copy_pending;
  logic commit_held;
  logic perform;
  logic register_write;

  assign commit_held = access_write && commit_select && (copy_pending || pending_valid);
  assign perform = cfg_req && request_settled && !cfg_done && !commit_held;
  assign register_write = perform && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_settled <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      request_settled <= cfg_req;
      if (!cfg_req) begin
        cfg_done <= 1'b0;
      end else if (perform) begin
        cfg_done <= 1'b1;
      end
    end
  end

  // READ
  logic [511:0] staging_coef;
  logic [95:0]  staging_thresholds;
  logic [4:0]   sticky;  // STATUS bits 12 to 8
  logic [31:0]  read_value;

  always_comb begin
    read_value = 32'd0;
    if (coef_select) begin
      read_value = staging_coef[32*coef_index +: 32];
    end else if (threshold_select) begin
      read_value[11:0] = staging_thresholds[12*threshold_index +: 12];
    end else if (ident_select) begin
      read_value = IDENT;
    end else if (control_select) begin
      read_value[0] = run;
    end else if (commit_select) begin
      read_value[1:0] = {pending_valid, copy_pending};
    end else if (status_select) begin
      read_value[12:8] = sticky;
      read_value[0] = status_busy;
    end
  end

  // Read data has no reset, so a core reset during a read cannot change what
  // the port is about to return.
  always_ff @(posedge clk) begin
    if (perform) begin
      cfg_rdata <= read_value;
    end
  end

  // CONTROL AND STAGING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      staging_coef <= COEF_RESET;
      staging_thresholds <= THRESHOLD_RESET;
    end else if (register_write) begin
      if (control_select) begin
        run <= cfg_wdata[0];
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (coef_select && coef_index == entry) begin
          staging_coef[32*entry +: 32] <= cfg_wdata;
        end
      end
      for (int entry = 0; entry < 8; entry++) begin
        if (threshold_select && threshold_index == entry) begin
          staging_thresholds[12*entry +: 12] <= cfg_wdata[11:0];
        end
      end
    end
  end

  // COPY AND PROMOTION
  logic commit;
  logic copy;
  logic promote_last;
  logic promotion;

  assign commit = register_write && commit_select && cfg_wdata[0];
  assign copy = scene_copy && copy_pending;

  // Only the rising edge of promote counts. The parameter unit stops with its
  // clock during freeze and can hold promote high for many cycles.
  assign promotion = promote && !promote_last && pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      pending_valid <= 1'b0;
      promote_last <= 1'b0;
      coef <= COEF_RESET;
      pending_thresholds <= THRESHOLD_RESET;
      thresholds <= THRESHOLD_RESET;
    end else begin
      promote_last <= promote;
      if (commit) begin
        copy_pending <= 1'b1;
      end
      if (copy) begin
        copy_pending <= 1'b0;
        pending_valid <= 1'b1;
        coef <= staging_coef;
        pending_thresholds <= staging_thresholds;
      end
      if (promotion) begin
        pending_valid <= 1'b0;
        thresholds <= pending_thresholds;
      end
    end
  end

  // STATUS
  logic [4:0]  status_clear;
  logic [4:0]  status_set;
  logic [4:0]  sticky_next;
  logic [10:0] in_flight;  // three lines and the back end stay below 2048
  logic [10:0] in_flight_next;

  assign status_clear = (register_write && status_select) ? cfg_wdata[12:8] : 5'd0;
  assign status_set = {perform && !mapped, error_last, error_first, error_orphan, 1'b0};
  assign sticky_next = (sticky & ~status_clear) | status_set;

  always_comb begin
    in_flight_next = in_flight;
    if (pixel_taken && !product_sent) begin
      in_flight_next = in_flight + 11'd1;
    end else if (product_sent && !pixel_taken) begin
      in_flight_next = in_flight - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'b00001;
      status_error <= 1'b0;
      in_flight <= 11'd0;
      status_busy <= 1'b0;
    end else begin
      sticky <= sticky_next;
      status_error <= |sticky_next[4:1];
      in_flight <= in_flight_next;
      status_busy <= in_flight_next != 11'd0;
    end
  end

endmodule
