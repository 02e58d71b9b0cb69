// ----------------------------------------------------------------------------
// bpr_top_apb.sv
// APB registers, committed shadow and status
// ----------------------------------------------------------------------------

module bpr_top_apb #(
  localparam int CONFIG_BITS = 93,
  localparam int STATUS_BITS = 53
) (
  input  logic                   pclk,
  input  logic                   port_rst_n,
  input  logic                   rst_n,

  // ---- APB -----------------------------------------------------------------
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  // Bits 31:30 belong to no register field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // ---- crossings to the core -----------------------------------------------
  output logic [CONFIG_BITS-1:0] shadow,
  output logic                   commit_request,
  output logic                   fetch_acknowledge,
  output logic                   snapshot_acknowledge,

  // ---- crossings from the core (synchronized levels) -----------------------
  input  logic                   commit_acknowledge,
  input  logic                   fetch_request,
  input  logic                   snapshot_request,
  input  logic [STATUS_BITS-1:0] snapshot
);

  // ---- register map --------------------------------------------------------

  localparam logic [11:0] A_WEIGHTS = 12'h000;
  localparam logic [11:0] A_RATE01  = 12'h004;
  localparam logic [11:0] A_RATE23  = 12'h008;
  localparam logic [11:0] A_RATE4   = 12'h00C;
  localparam logic [11:0] A_FILTER  = 12'h010;
  localparam logic [11:0] A_COMMIT  = 12'h014;
  localparam logic [11:0] A_STATUS0 = 12'h018;
  localparam logic [11:0] A_STATUS1 = 12'h01C;

  // w1 of weights 0 to 4: -4, 6, 8, 10, 20
  localparam logic [29:0] WEIGHTS_RESET = {6'd20, 6'd10, 6'd8, 6'd6, 6'h3C};

  // ---- working registers ---------------------------------------------------

  logic [29:0] weights;
  logic [11:0] rate0;
  logic [11:0] rate1;
  logic [11:0] rate2;
  logic [11:0] rate3;
  logic [11:0] rate4;
  logic [2:0]  filter;
  logic        write;
  logic        writable;
  logic        listed;

  assign write = apb_psel & apb_penable & apb_pready & apb_pwrite;

  always_comb begin
    writable = 1'b1;
    listed   = 1'b1;
    case (apb_paddr)
      A_WEIGHTS, A_RATE01, A_RATE23, A_RATE4, A_FILTER, A_COMMIT: ;
      A_STATUS0, A_STATUS1: writable = 1'b0;
      default: begin
        writable = 1'b0;
        listed   = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      weights <= WEIGHTS_RESET;
      rate0   <= 12'd0;
      rate1   <= 12'd0;
      rate2   <= 12'd0;
      rate3   <= 12'd0;
      rate4   <= 12'd0;
      filter  <= 3'd0;
    end else if (write) begin
      case (apb_paddr)
        A_WEIGHTS: weights <= apb_pwdata[29:0];
        A_RATE01: begin
          rate0 <= apb_pwdata[11:0];
          rate1 <= apb_pwdata[27:16];
        end
        A_RATE23: begin
          rate2 <= apb_pwdata[11:0];
          rate3 <= apb_pwdata[27:16];
        end
        A_RATE4:  rate4  <= apb_pwdata[11:0];
        A_FILTER: filter <= apb_pwdata[2:0];
        default: ;
      endcase
    end
  end

  // ---- commit and fetch ----------------------------------------------------

  // The request and both acknowledges are levels of a four-phase handshake.
  // A commit is pending from the write until the core's acknowledge falls,
  // and a write of 1 to COMMIT is ignored while one is pending. A commit
  // written while the core fetches the shadow after rst_n is held, with the
  // working registers as written, and starts once the fetch has ended, so
  // the shadow stands still for the fetch. The port stage of presetn clears
  // the request, the held commit and the fetch acknowledge one cycle before
  // the shadow is reset, so that a copy the core has already started still
  // takes the committed values.

  logic                   pending;
  logic                   fetching;
  logic                   commit_write;
  logic                   commit;
  logic                   held;
  logic [CONFIG_BITS-1:0] held_config;
  logic [CONFIG_BITS-1:0] working;

  assign working      = {filter, rate4, rate3, rate2, rate1, rate0, weights};
  assign fetching     = fetch_request | fetch_acknowledge;
  assign pending      = commit_request | commit_acknowledge | held;
  assign commit_write = write & (apb_paddr == A_COMMIT) & apb_pwdata[0] & ~pending;
  assign commit       = (commit_write | held) & ~fetching;

  always_ff @(posedge pclk) begin
    if (!port_rst_n || !rst_n) begin
      commit_request    <= 1'b0;
      held              <= 1'b0;
      fetch_acknowledge <= 1'b0;
    end else begin
      if (commit) begin
        commit_request <= 1'b1;
      end else if (commit_acknowledge) begin
        commit_request <= 1'b0;
      end
      held              <= (held | commit_write) & fetching;
      fetch_acknowledge <= fetch_request;
    end

    if (commit_write) begin
      held_config <= working;
    end

    if (!rst_n) begin
      shadow <= {3'd0, 60'd0, WEIGHTS_RESET};
    end else if (commit) begin
      shadow <= held ? held_config : working;
    end
  end

  // ---- status snapshots ----------------------------------------------------

  logic [STATUS_BITS-1:0] status;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status               <= '0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      if (snapshot_request && !snapshot_acknowledge) begin
        status               <= snapshot;
        snapshot_acknowledge <= 1'b1;
      end else if (!snapshot_request && snapshot_acknowledge) begin
        snapshot_acknowledge <= 1'b0;
      end
    end
  end

  // ---- read data and response ----------------------------------------------

  // Read data and the error flag are formed from the setup phase and held
  // for the access phase, so every access completes without a wait state.

  logic [31:0] read_value;

  always_comb begin
    case (apb_paddr)
      A_WEIGHTS: read_value = {2'd0, weights};
      A_RATE01:  read_value = {4'd0, rate1, 4'd0, rate0};
      A_RATE23:  read_value = {4'd0, rate3, 4'd0, rate2};
      A_RATE4:   read_value = {20'd0, rate4};
      A_FILTER:  read_value = {29'd0, filter};
      A_COMMIT:  read_value = {31'd0, pending};
      A_STATUS0: read_value = status[31:0];
      A_STATUS1: read_value = {11'd0, status[52:32]};
      default:   read_value = 32'd0;
    endcase
  end

  // The port opens only once both stages have released, so that read data
  // is no longer held in reset when an access completes.
  always_ff @(posedge pclk) begin
    if (!port_rst_n || !rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end

    if (!rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= apb_pwrite ? ~writable : ~listed;
    end
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_shadow_held: assert property (@(posedge pclk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (commit_request & ~commit_acknowledge) |=> $stable(shadow))
    else $error("committed shadow changed before the acknowledge");

  a_no_commit_in_fetch: assert property (@(posedge pclk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fetching |-> ~commit)
    else $error("commit started during a fetch");

  a_held_commit_kept: assert property (@(posedge pclk) disable iff (rst_n !== 1'b1 || !reset_seen || !port_rst_n)
    (commit_write & fetching) |=> held)
    else $error("commit written during a fetch was not held");

endmodule
