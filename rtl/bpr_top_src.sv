// ----------------------------------------------------------------------------
// bpr_top_src.sv
// Source regions and their fill from the port
// ----------------------------------------------------------------------------

module bpr_top_src
  import bpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       port_rst_n,
  input  logic                       rst_n,

  // ---- source port ---------------------------------------------------------
  input  logic                       src_valid,
  output logic                       src_ready,
  input  logic [SRC_BEAT_BITS-1:0]   src_data,

  // ---- region state --------------------------------------------------------
  input  logic                       ctu_release,
  output logic                       complete,

  // ---- block fill reads ----------------------------------------------------
  input  logic                       read,
  input  logic [7:0]                 read_addr,
  output logic [2*SRC_BEAT_BITS-1:0] read_data
);

  localparam int BEATS = SRC_BEATS_CTU;

  // ---- beat register -------------------------------------------------------

  logic                     beat_valid;
  logic [SRC_BEAT_BITS-1:0] beat_data;
  logic [8:0]               beat_count;
  logic                     write_region;
  logic                     read_region;
  logic [1:0]               region_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= src_valid & src_ready;
    end
    beat_data <= src_data;
  end

  // The regions are written alternately, one CTU each, and the current CTU
  // reads its own. A region is free again after the CTU's release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count   <= 9'd0;
      write_region <= 1'b0;
      read_region  <= 1'b0;
      region_full  <= 2'b00;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 9'd1;
        if (beat_count == 9'(BEATS - 1)) begin
          write_region <= ~write_region;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (beat_valid && beat_count == 9'(BEATS - 1) && write_region == r[0]) begin
          region_full[r] <= 1'b1;
        end else if (ctu_release && read_region == r[0]) begin
          region_full[r] <= 1'b0;
        end
      end
      if (ctu_release) begin
        read_region <= ~read_region;
      end
    end
  end

  assign complete = region_full[read_region];

  // ---- ready register ------------------------------------------------------

  logic taken_all;
  logic taken_all_but_one;

  assign taken_all         = region_full[write_region] | (beat_valid & (beat_count == 9'(BEATS - 1)));
  assign taken_all_but_one = beat_valid ? (beat_count == 9'(BEATS - 2))
                                        : (beat_count == 9'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= ~taken_all & ~(taken_all_but_one & src_valid & src_ready);
    end
  end

  // ---- macros --------------------------------------------------------------

  // Region r uses macros 2r (even words) and 2r + 1 (odd words). A block row
  // is one even and one odd word at the same address.

  logic [3:0]                    write;
  logic [3:0]                    enable;
  logic [3:0][7:0]               addr;
  logic [3:0][SRC_BEAT_BITS-1:0] rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write[m]  = beat_valid & (write_region == m[1]) & (beat_count[0] == m[0]);
      enable[m] = write[m] | (read & (read_region == m[1]));
      addr[m]   = write[m] ? beat_count[8:1] : read_addr;
    end
  end

  bpr_sram_256x128 u_region0_even (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write[0]),
    .addr  (addr[0]),
    .wdata (beat_data),
    .rdata (rdata[0])
  );

  bpr_sram_256x128 u_region0_odd (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write[1]),
    .addr  (addr[1]),
    .wdata (beat_data),
    .rdata (rdata[1])
  );

  bpr_sram_256x128 u_region1_even (
    .clk   (clk),
    .ce    (enable[2]),
    .we    (write[2]),
    .addr  (addr[2]),
    .wdata (beat_data),
    .rdata (rdata[2])
  );

  bpr_sram_256x128 u_region1_odd (
    .clk   (clk),
    .ce    (enable[3]),
    .we    (write[3]),
    .addr  (addr[3]),
    .wdata (beat_data),
    .rdata (rdata[3])
  );

  assign read_data = read_region ? {rdata[3], rdata[2]} : {rdata[1], rdata[0]};

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_read_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read |-> complete & ~(beat_valid & (write_region == read_region)))
    else $error("source region read while it is being written");

  a_release_complete: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ctu_release |-> complete)
    else $error("CTU released before its source region was complete");

endmodule
