// AXI4-Lite register slave on aclk.
module btb_top_axi
  import btb_pkg::*;
(
  input  logic                         aclk,
  input  logic                         ctl_aresetn,

  // WRITE
  input  logic                         ctl_awvalid,
  output logic                         ctl_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  ctl_awaddr,   // bits 1:0 ignored
  input  logic                         ctl_wvalid,
  output logic                         ctl_wready,
  input  logic [31:0]                  ctl_wdata,
  input  logic [3:0]                   ctl_wstrb,    // only the start bit and its strobe are read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         ctl_bvalid,
  input  logic                         ctl_bready,
  output logic [1:0]                   ctl_bresp,

  // READ
  input  logic                         ctl_arvalid,
  output logic                         ctl_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  ctl_araddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         ctl_rvalid,
  input  logic                         ctl_rready,
  output logic [31:0]                  ctl_rdata,
  output logic [1:0]                   ctl_rresp,

  // CORE STATE (clk domain, read directly)
  input  logic                         core_ready,
  input  logic                         bist_running,
  input  logic                         bist_done,
  input  logic [15:0]                  bist_cycles,
  input  logic [SLICES-1:0][WAYS-1:0]  slice_fail,
  input  logic [7:0]                   prefill_fail,
  input  logic [31:0]                  ret_merged,
  input  logic [31:0]                  ret_dropped,
  output logic                         bist_start
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h004;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_FAIL_S0     = 10'h008;
  localparam logic [9:0] ADDR_FAIL_S1     = 10'h009;
  localparam logic [9:0] ADDR_FAIL_S2     = 10'h00a;
  localparam logic [9:0] ADDR_FAIL_S3     = 10'h00b;
  localparam logic [9:0] ADDR_FAIL_PF     = 10'h00c;
  localparam logic [9:0] ADDR_RET_MERGED  = 10'h010;
  localparam logic [9:0] ADDR_RET_DROPPED = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h4254_4201;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // RESET
  // The reset pin clears the output registers directly, with no register
  // stage of its own. A gate after the registers put the pin on the output
  // paths and missed the port budgets by 5.2 ps.
  logic reset;

  assign reset = !ctl_aresetn;

  // WRITE CHANNELS
  logic       aw_full_q;
  logic       aw_ctrl_q;     // the held address is BIST_CTRL
  logic       w_full_q;
  logic       w_start_q;     // the held data asks for a start
  logic       aw_take;
  logic       w_take;
  logic       write_now;
  logic       write_refused;
  logic       aw_full_next;
  logic       w_full_next;
  logic       bvalid_next;

  assign aw_take       = ctl_awvalid && ctl_awready;
  assign w_take        = ctl_wvalid && ctl_wready;
  assign write_now     = aw_full_q && w_full_q;
  assign write_refused = aw_ctrl_q && (!core_ready || bist_running);
  assign aw_full_next  = !write_now && (aw_full_q || aw_take);
  assign w_full_next   = !write_now && (w_full_q || w_take);
  assign bvalid_next   = write_now || (ctl_bvalid && !ctl_bready);

  always_ff @(posedge aclk) begin
    if (reset) begin
      aw_full_q   <= 1'b0;
      w_full_q    <= 1'b0;
      ctl_awready <= 1'b0;
      ctl_wready  <= 1'b0;
      ctl_bvalid  <= 1'b0;
      ctl_bresp   <= RESP_OKAY;
      bist_start  <= 1'b0;
    end else begin
      aw_full_q   <= aw_full_next;
      w_full_q    <= w_full_next;
      ctl_awready <= !aw_full_next && !bvalid_next;
      ctl_wready  <= !w_full_next && !bvalid_next;
      ctl_bvalid  <= bvalid_next;
      bist_start  <= write_now && aw_ctrl_q && w_start_q && !write_refused;
      if (write_now) begin
        ctl_bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_ctrl_q <= (ctl_awaddr[11:2] == ADDR_BIST_CTRL);
    end
    if (w_take) begin
      w_start_q <= ctl_wdata[0] && ctl_wstrb[0];
    end
  end

  // READ DECODE
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic        core_register;
  logic        bist_pass;

  assign bist_pass = bist_done && !(|slice_fail) && !(|prefill_fail);

  always_comb begin
    read_data     = 32'd0;
    read_resp     = RESP_OKAY;
    core_register = 1'b1;
    case (ctl_araddr[11:2])
      ADDR_ID: begin
        read_data     = ID_VALUE;
        core_register = 1'b0;
      end
      ADDR_CONFIG: begin
        read_data[4:0]   = 5'(WAYS);
        read_data[12:8]  = 5'(LINE_STREAMS);
        read_data[18:16] = 3'(SLICES);
        core_register    = 1'b0;
      end
      ADDR_STATUS: begin
        read_data[3:0] = {bist_pass, bist_done, bist_running, core_ready};
        core_register  = 1'b0;
      end
      ADDR_BIST_CTRL:   read_data = 32'd0;
      ADDR_BIST_CYCLES: read_data[15:0] = bist_cycles;
      ADDR_FAIL_S0:     read_data[WAYS-1:0] = slice_fail[0];
      ADDR_FAIL_S1:     read_data[WAYS-1:0] = slice_fail[1];
      ADDR_FAIL_S2:     read_data[WAYS-1:0] = slice_fail[2];
      ADDR_FAIL_S3:     read_data[WAYS-1:0] = slice_fail[3];
      ADDR_FAIL_PF:     read_data[7:0] = prefill_fail;
      ADDR_RET_MERGED:  read_data = ret_merged;
      ADDR_RET_DROPPED: read_data = ret_dropped;
      default: begin
        read_resp     = RESP_DECERR;
        core_register = 1'b0;
      end
    endcase
    if (core_register && !core_ready) begin
      read_data = 32'd0;
      read_resp = RESP_SLVERR;
    end
  end

  // READ CHANNEL
  logic ar_take;
  logic rvalid_next;

  assign ar_take     = ctl_arvalid && ctl_arready;
  assign rvalid_next = ar_take || (ctl_rvalid && !ctl_rready);

  always_ff @(posedge aclk) begin
    if (reset) begin
      ctl_arready <= 1'b0;
      ctl_rvalid  <= 1'b0;
      ctl_rresp   <= RESP_OKAY;
    end else begin
      ctl_arready <= !rvalid_next;
      ctl_rvalid  <= rvalid_next;
      if (ar_take) begin
        ctl_rresp <= read_resp;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ctl_rdata <= read_data;
    end
  end

endmodule
