module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n_sync,
  input  logic        clk,
  input  logic        core_rst_n_sync,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  logic        req;
  logic        crst_ack;
  logic        ack;
  logic        crst;
  logic        req_low_seen;
  logic [31:0] read_data;
  logic        read_err;

  logic        req_core;
  logic        crst_ack_core;
  logic        ack_apb;
  logic        crst_apb;

  logic        open_access;
  logic        core_down;
  logic        accept;
  logic        armed;

  // level synchronizers
  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  sync_2ff u_sync_crst_ack (
    .clk (clk),
    .d   (crst_ack),
    .q   (crst_ack_core)
  );

  sync_2ff u_sync_ack (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_apb)
  );

  sync_2ff u_sync_crst (
    .clk (apb_clk),
    .d   (crst),
    .q   (crst_apb)
  );

  // apb side
  // A pending access is refused only a cycle after crst is seen (crst_ack high). An ack that
  // the core raised before crst has arrived by then, so an access that the core performed
  // is answered as performed.
  assign open_access = apb_psel && apb_penable && !apb_pready;
  assign core_down = crst_apb || crst_ack;
  assign accept = open_access && !req && !ack_apb && !core_down;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n_sync) begin
      req <= 1'b0;
      crst_ack <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      crst_ack <= crst_apb;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (req && ack_apb) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= read_err;
      end else if (req && crst_ack) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (open_access && !req && core_down) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (accept) begin
        req <= 1'b1;
      end
    end
  end

  // Address, data and direction cross as held data, not through synchronizers. They load only
  // while req and ack_apb are low, and the core side samples them only while req_core is high,
  // more than two clk periods after req rose. Their paths into the core domain therefore need a
  // max delay below two clk periods.
  always_ff @(posedge apb_clk) begin
    if (accept) begin
      acc_write <= apb_pwrite;
      acc_addr <= apb_paddr;
      acc_wdata <= apb_pwdata;
    end
  end

  // read_data and read_err are held by ack in the same way
  always_ff @(posedge apb_clk) begin
    if (req && ack_apb) begin
      apb_prdata <= read_data;
    end
  end

  // core side
  assign armed = !crst && !crst_ack_core && req_low_seen;
  assign acc_valid = armed && req_core && !ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      crst <= 1'b1;
      req_low_seen <= 1'b0;
    end else begin
      if (crst_ack_core) begin
        crst <= 1'b0;
      end
      if (!req_core) begin
        req_low_seen <= 1'b1;
      end
    end
  end

  // ack is kept through a core reset, so that an access performed just before it is
  // answered as performed
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      ack <= 1'b1;
    end else if (!req_core) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_data <= acc_rdata;
      read_err <= acc_err;
    end
  end

endmodule
