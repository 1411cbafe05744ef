// Bitmap decompressor of one quadrant, with eight slices between the stream port and the pixel port.
module dcmp
  import dcmp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            frame_sync,

  // STREAM PORT
  input  logic                            strm_valid,
  output logic                            strm_ready,
  input  logic [BEAT_BITS-1:0]            strm_data,
  input  logic                            strm_first,

  // PIXEL PORT
  output logic [PIX_LANES-1:0]            pix_valid,
  input  logic                            pix_ready,
  output logic [DOSE_BITS*PIX_LANES-1:0]  pix_dose,
  output logic [ROW_BITS*PIX_LANES-1:0]   pix_row,

  // AHB-LITE
  input  logic                            ahb_hsel,
  input  logic [15:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                      ahb_hburst,     // bursts are served as single transfers
  input  logic [3:0]                      ahb_hprot,      // not checked
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [31:0]                     ahb_hrdata,

  // TEST
  input  logic                            scan_en,
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]          scan_in,        // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  // RESETS
  // hresetn needs no synchronizer, because the AHB slave and the bridge use its level as their reset.
  logic core_rst_n;

  dcmp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // SLICE SIGNALS
  logic [SLICES-1:0]                          slice_in_valid;
  logic [1:0][2:0]                            half_lane;
  logic [1:0][BEAT_BITS-1:0]                  half_data;
  logic [SLICES-1:0]                          slice_in_credit;
  logic [PIX_LANES-1:0]                       slice_out_valid;
  logic [PIX_LANES-1:0][DOSE_BITS-1:0]        slice_out_dose;
  logic [PIX_LANES-1:0][ROW_BITS-1:0]         slice_out_row;
  logic [PIX_LANES-1:0]                       slice_out_credit;
  logic [SLICES-1:0]                          cfg_req;
  logic                                       cfg_write;
  logic [CFG_ADDR_BITS-1:0]                   cfg_addr;
  logic [31:0]                                cfg_wdata;
  logic [SLICES-1:0]                          cfg_ack;
  logic [SLICES-1:0]                          cfg_error;
  logic [SLICES-1:0][31:0]                    cfg_rdata;
  logic                                       cfg_start;
  logic [SLICES-1:0]                          cfg_ready;
  logic [SLICES-1:0]                          cfg_busy;
  logic [SLICES-1:0]                          cfg_fault;

  // STREAM
  // Every signal between the south pins and the spine starts and ends at a flop, so that no loop
  // through the distributor pulls the port registers away from the pins.
  logic                 slices_ready;
  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_data;
  logic                 port_first;
  logic                 credit_return;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_first;
  logic                 beat_take;
  logic                 lane_error;
  logic                 group_error;

  dcmp_link_in u_link_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .strm_valid    (strm_valid),
    .strm_ready    (strm_ready),
    .strm_data     (strm_data),
    .strm_first    (strm_first),
    .slice_ready   (cfg_ready),
    .slices_ready  (slices_ready),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_first    (port_first),
    .credit_return (credit_return)
  );

  dcmp_beat_buffer u_beat_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_first    (port_first),
    .credit_return (credit_return),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_take     (beat_take)
  );

  dcmp_distributor u_distributor (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_first  (beat_first),
    .beat_take   (beat_take),
    .in_valid    (slice_in_valid),
    .half_lane   (half_lane),
    .half_data   (half_data),
    .in_credit   (slice_in_credit),
    .lane_error  (lane_error),
    .group_error (group_error)
  );

  // PIXELS
  dcmp_gatherer u_gatherer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .out_valid  (slice_out_valid),
    .out_dose   (slice_out_dose),
    .out_row    (slice_out_row),
    .out_credit (slice_out_credit),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_dose   (pix_dose),
    .pix_row    (pix_row)
  );

  // CONFIGURATION
  logic        access_req;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;
  logic        enable;
  logic [15:0] frames;

  dcmp_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  dcmp_cfg_bridge u_cfg_bridge (
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .core_rst_n   (core_rst_n),
    .slices_ready (slices_ready),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_error    (cmd_error),
    .cmd_rdata    (cmd_rdata)
  );

  dcmp_cfg_regs u_cfg_regs (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_error   (cmd_error),
    .cmd_rdata   (cmd_rdata),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata),
    .cfg_busy    (cfg_busy),
    .cfg_fault   (cfg_fault),
    .enable      (enable),
    .lane_error  (lane_error),
    .group_error (group_error),
    .frames      (frames)
  );

  dcmp_frame_sync u_frame_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .frame_sync (frame_sync),
    .enable     (enable),
    .start      (cfg_start),
    .frames     (frames)
  );

  // SLICES
  assign scan_out[TOP_SCAN-1:0] = '0;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    localparam int HALF = (s % 4) / 2;

    dcmp_slice u_slice (
      .clk_core   (clk_core),
      .rst_core_n (rst_core_n),
      .in_valid   (slice_in_valid[s]),
      .in_lane    (half_lane[HALF]),
      .in_data    (half_data[HALF]),
      .in_credit  (slice_in_credit[s]),
      .out_valid  (slice_out_valid[s*LANES +: LANES]),
      .out_dose   (slice_out_dose[s*LANES +: LANES]),
      .out_row    (slice_out_row[s*LANES +: LANES]),
      .out_credit (slice_out_credit[s*LANES +: LANES]),
      .cfg_req    (cfg_req[s]),
      .cfg_write  (cfg_write),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_ack    (cfg_ack[s]),
      .cfg_error  (cfg_error[s]),
      .cfg_rdata  (cfg_rdata[s]),
      .cfg_start  (cfg_start),
      .cfg_ready  (cfg_ready[s]),
      .cfg_busy   (cfg_busy[s]),
      .cfg_fault  (cfg_fault[s]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[TOP_SCAN + SLICE_SCAN*s +: SLICE_SCAN]),
      .scan_out   (scan_out[TOP_SCAN + SLICE_SCAN*s +: SLICE_SCAN])
    );
  end

endmodule
