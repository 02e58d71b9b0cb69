// ----------------------------------------------------------------------------
// bpr_top_ref.sv
// Reference windows and their fill from the port
// ----------------------------------------------------------------------------

module bpr_top_ref
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          port_rst_n,
  input  logic                          rst_n,

  // ---- reference port ------------------------------------------------------
  input  logic                          ref_valid,
  output logic                          ref_ready,
  input  logic [REF_BEAT_BITS-1:0]      ref_data,

  // ---- window state --------------------------------------------------------
  input  logic                          ctu_release,
  output logic                          complete,

  // ---- block fill reads ----------------------------------------------------
  input  logic                          read,
  input  logic [1:0][7:0]               read_even_addr,
  input  logic [1:0][7:0]               read_odd_addr,
  output logic [1:0][REF_BEAT_BITS-1:0] read_even_data,
  output logic [1:0][REF_BEAT_BITS-1:0] read_odd_data
);

  localparam int BEATS = 2 * REF_BEATS_LIST;

  // ---- beat register -------------------------------------------------------

  logic                     beat_valid;
  logic [REF_BEAT_BITS-1:0] beat_data;
  logic [9:0]               beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ref_valid & ref_ready;
    end
    beat_data <= ref_data;
  end

  // Beat k of a CTU is word k mod 512 of list k / 512. Even words go to one
  // macro of the list and odd words to the other, both at address word / 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
      complete   <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 10'd1;
      end
      if (beat_valid && beat_count == 10'(BEATS - 1)) begin
        complete <= 1'b1;
      end else if (ctu_release) begin
        complete <= 1'b0;
      end
    end
  end

  // ---- ready register ------------------------------------------------------

  // The windows take exactly one CTU of beats and then close until the CTU's
  // end block has been filled into the engines.

  logic taken_all;
  logic taken_all_but_one;

  assign taken_all         = complete | (beat_valid & (beat_count == 10'(BEATS - 1)));
  assign taken_all_but_one = beat_valid ? (beat_count == 10'(BEATS - 2))
                                        : (beat_count == 10'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= ~taken_all & ~(taken_all_but_one & ref_valid & ref_ready);
    end
  end

  // ---- macros --------------------------------------------------------------

  logic [3:0]        write;
  logic [3:0][7:0]   addr;
  logic [3:0][255:0] rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write[m] = beat_valid & (beat_count[9] == m[1]) & (beat_count[0] == m[0]);
      if (write[m]) begin
        addr[m] = beat_count[8:1];
      end else if (m[0]) begin
        addr[m] = read_odd_addr[m[1]];
      end else begin
        addr[m] = read_even_addr[m[1]];
      end
    end
  end

  bpr_sram_256x256 u_window_l0_even (
    .clk   (clk),
    .ce    (write[0] | read),
    .we    (write[0]),
    .addr  (addr[0]),
    .wdata ({16'd0, beat_data}),
    .rdata (rdata[0])
  );

  bpr_sram_256x256 u_window_l0_odd (
    .clk   (clk),
    .ce    (write[1] | read),
    .we    (write[1]),
    .addr  (addr[1]),
    .wdata ({16'd0, beat_data}),
    .rdata (rdata[1])
  );

  bpr_sram_256x256 u_window_l1_even (
    .clk   (clk),
    .ce    (write[2] | read),
    .we    (write[2]),
    .addr  (addr[2]),
    .wdata ({16'd0, beat_data}),
    .rdata (rdata[2])
  );

  bpr_sram_256x256 u_window_l1_odd (
    .clk   (clk),
    .ce    (write[3] | read),
    .we    (write[3]),
    .addr  (addr[3]),
    .wdata ({16'd0, beat_data}),
    .rdata (rdata[3])
  );

  // The top 16 bits of each word are never written and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] rdata_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      read_even_data[l] = rdata[2*l][REF_BEAT_BITS-1:0];
      read_odd_data[l]  = rdata[2*l + 1][REF_BEAT_BITS-1:0];
    end
    for (int m = 0; m < 4; m++) begin
      rdata_spare[m] = rdata[m][255:REF_BEAT_BITS];
    end
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_read_in_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read |-> complete & ~beat_valid)
    else $error("top window read while the windows are being written");

  a_release_complete: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ctu_release |-> complete)
    else $error("CTU released before its windows were complete");

endmodule
