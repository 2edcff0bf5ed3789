// Register port handshake between the cfg clock and the core clock.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        err,
  output logic [31:0] rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        acc_start,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_err,
  input  logic [31:0] acc_rdata
);

  // CFG: REQUEST AND ACKNOWLEDGE
  // A request is forwarded only while the core acknowledge is seen low, so an acknowledge left over from an
  // access aborted by a cfg reset is never taken for a new one.
  logic        cfg_req_q;
  logic        cfg_ack_q;
  logic        cfg_err_q;
  logic        core_ack_seen;
  logic        cfg_take;
  logic        cfg_done;
  logic        core_ack_q;
  logic        core_err_q;
  logic [31:0] core_rdata_q;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (core_ack_seen)
  );

  assign cfg_take = req && !cfg_req_q && !cfg_ack_q && !core_ack_seen;
  assign cfg_done = cfg_req_q && core_ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      cfg_err_q <= 1'b0;
    end else begin
      if (cfg_take) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_done) begin
        cfg_req_q <= 1'b0;
      end
      if (cfg_done) begin
        cfg_ack_q <= 1'b1;
      end else if (!req) begin
        cfg_ack_q <= 1'b0;
      end
      if (cfg_done) begin
        cfg_err_q <= core_err_q;
      end
    end
  end

  assign ack = cfg_ack_q;
  assign err = cfg_err_q;

  // CFG: BUNDLED REQUEST DATA
  // Held from the take until the next take, which needs the core acknowledge low again.
  logic        cfg_bundle_clk;
  logic        cfg_write_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  clock_gate u_cfg_bundle_gate (
    .clk     (cfg_clk),
    .enable  (cfg_take),
    .scan_en (scan_en),
    .gclk    (cfg_bundle_clk)
  );

  always_ff @(posedge cfg_bundle_clk) begin
    cfg_write_q <= write;
    cfg_addr_q  <= addr;
    cfg_wdata_q <= wdata;
  end

  // CFG: READ DATA
  logic        cfg_rdata_clk;
  logic [31:0] cfg_rdata_q;

  clock_gate u_cfg_rdata_gate (
    .clk     (cfg_clk),
    .enable  (cfg_done),
    .scan_en (scan_en),
    .gclk    (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk) begin
    cfg_rdata_q <= core_rdata_q;
  end

  assign rdata = cfg_rdata_q;

  // CORE: REQUEST SYNCHRONIZER
  logic core_req_seen;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (core_req_seen)
  );

  // CORE: WAKE-UP DELAY
  // After a core reset no access starts for 32 cycles. An acknowledge that the reset cut short may still
  // reach cfg, which then reads the held response and drops its request; the delay lets both finish before
  // a repeated access could reload the response.
  logic [4:0] wake_count;
  logic       awake;

  assign awake = &wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 5'd1;
    end
  end

  // CORE: ACCESS CONTROL
  // An access that saw the request drop completes without an acknowledge.
  logic core_start;
  logic core_busy_q;
  logic core_dropped_q;
  logic core_start_q;

  assign core_start = awake && core_req_seen && !core_busy_q && !core_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy_q    <= 1'b0;
      core_dropped_q <= 1'b0;
      core_start_q   <= 1'b0;
      core_ack_q     <= 1'b0;
    end else begin
      core_start_q <= core_start;
      if (core_start) begin
        core_busy_q <= 1'b1;
      end else if (acc_done) begin
        core_busy_q <= 1'b0;
      end
      if (core_start) begin
        core_dropped_q <= 1'b0;
      end else if (core_busy_q && !core_req_seen) begin
        core_dropped_q <= 1'b1;
      end
      if (core_busy_q && acc_done) begin
        core_ack_q <= core_req_seen && !core_dropped_q;
      end else if (!core_req_seen) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  assign acc_start = core_start_q;

  // CORE: ACCESS COPY
  // The core keeps its own copy, because a cfg reset may let a new request replace the bundle while a held
  // table write is still waiting.
  logic        core_bundle_clk;
  logic        core_write_q;
  logic [15:0] core_addr_q;
  logic [31:0] core_wdata_q;

  clock_gate u_core_bundle_gate (
    .clk     (clk),
    .enable  (core_start),
    .scan_en (scan_en),
    .gclk    (core_bundle_clk)
  );

  always_ff @(posedge core_bundle_clk) begin
    core_write_q <= cfg_write_q;
    core_addr_q  <= cfg_addr_q;
    core_wdata_q <= cfg_wdata_q;
  end

  assign acc_write = core_write_q;
  assign acc_addr  = core_addr_q;
  assign acc_wdata = core_wdata_q;

  // CORE: RESPONSE
  logic core_response_clk;
  logic core_response_load;

  assign core_response_load = core_busy_q && acc_done;

  clock_gate u_core_response_gate (
    .clk     (clk),
    .enable  (core_response_load),
    .scan_en (scan_en),
    .gclk    (core_response_clk)
  );

  always_ff @(posedge core_response_clk) begin
    core_err_q   <= acc_err;
    core_rdata_q <= acc_rdata;
  end

endmodule
