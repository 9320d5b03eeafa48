// ============================================================================
// crowley.sv
// Chip top with the pad ring
// ============================================================================

module crowley (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       mbist_en,
    input  logic       pkt_clk,
    input  logic       pkt_island,
    input  logic [8:0] pkt_data,
    input  logic       aud_clk,
    output logic       tdm_bclk,
    output logic       tdm_fs,
    output logic [3:0] tdm_sd,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       sts_irq,
    output logic       sts_lock,
    output logic       sts_bist_done,
    output logic       sts_bist_fail
);

    // ------------------------------------------------------------------------
    // Core side of the pads
    // ------------------------------------------------------------------------

    logic       core_clk_core;
    logic       core_rst_n;
    logic       core_test_mode;
    logic       core_scan_en;
    logic       core_mbist_en;
    logic       core_pkt_clk;
    logic       core_pkt_island;
    logic [8:0] core_pkt_data;
    logic       core_aud_clk;
    logic       core_tdm_bclk;
    logic       core_tdm_fs;
    logic [3:0] core_tdm_sd;
    logic       core_spi_sck;
    logic       core_spi_cs_n;
    logic       core_spi_mosi;
    logic       core_spi_miso;
    logic       core_sts_irq;
    logic       core_sts_lock;
    logic       core_sts_bist_done;
    logic       core_sts_bist_fail;

    // ------------------------------------------------------------------------
    // South pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_clk_core (
        .pad   (clk_core),
        .p2c   (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad   (rst_n),
        .p2c   (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad   (test_mode),
        .p2c   (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad   (scan_en),
        .p2c   (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_mbist_en (
        .pad   (mbist_en),
        .p2c   (core_mbist_en)
    );

    // ------------------------------------------------------------------------
    // West pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_pkt_clk (
        .pad   (pkt_clk),
        .p2c   (core_pkt_clk)
    );

    sg13g2_IOPadIn u_pad_pkt_island (
        .pad   (pkt_island),
        .p2c   (core_pkt_island)
    );

    sg13g2_IOPadIn u_pad_pkt_data_0 (
        .pad   (pkt_data[0]),
        .p2c   (core_pkt_data[0])
    );

    sg13g2_IOPadIn u_pad_pkt_data_1 (
        .pad   (pkt_data[1]),
        .p2c   (core_pkt_data[1])
    );

    sg13g2_IOPadIn u_pad_pkt_data_2 (
        .pad   (pkt_data[2]),
        .p2c   (core_pkt_data[2])
    );

    sg13g2_IOPadIn u_pad_pkt_data_3 (
        .pad   (pkt_data[3]),
        .p2c   (core_pkt_data[3])
    );

    sg13g2_IOPadIn u_pad_pkt_data_4 (
        .pad   (pkt_data[4]),
        .p2c   (core_pkt_data[4])
    );

    sg13g2_IOPadIn u_pad_pkt_data_5 (
        .pad   (pkt_data[5]),
        .p2c   (core_pkt_data[5])
    );

    sg13g2_IOPadIn u_pad_pkt_data_6 (
        .pad   (pkt_data[6]),
        .p2c   (core_pkt_data[6])
    );

    sg13g2_IOPadIn u_pad_pkt_data_7 (
        .pad   (pkt_data[7]),
        .p2c   (core_pkt_data[7])
    );

    sg13g2_IOPadIn u_pad_pkt_data_8 (
        .pad   (pkt_data[8]),
        .p2c   (core_pkt_data[8])
    );

    // ------------------------------------------------------------------------
    // East pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_aud_clk (
        .pad   (aud_clk),
        .p2c   (core_aud_clk)
    );

    sg13g2_IOPadOut16mA u_pad_tdm_bclk (
        .pad   (tdm_bclk),
        .c2p   (core_tdm_bclk)
    );

    sg13g2_IOPadOut16mA u_pad_tdm_fs (
        .pad   (tdm_fs),
        .c2p   (core_tdm_fs)
    );

    sg13g2_IOPadOut16mA u_pad_tdm_sd_0 (
        .pad   (tdm_sd[0]),
        .c2p   (core_tdm_sd[0])
    );

    sg13g2_IOPadOut16mA u_pad_tdm_sd_1 (
        .pad   (tdm_sd[1]),
        .c2p   (core_tdm_sd[1])
    );

    sg13g2_IOPadOut16mA u_pad_tdm_sd_2 (
        .pad   (tdm_sd[2]),
        .c2p   (core_tdm_sd[2])
    );

    sg13g2_IOPadOut16mA u_pad_tdm_sd_3 (
        .pad   (tdm_sd[3]),
        .c2p   (core_tdm_sd[3])
    );

    // ------------------------------------------------------------------------
    // North pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad   (spi_sck),
        .p2c   (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad   (spi_cs_n),
        .p2c   (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad   (spi_mosi),
        .p2c   (core_spi_mosi)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad   (spi_miso),
        .c2p   (core_spi_miso)
    );

    sg13g2_IOPadOut4mA u_pad_sts_irq (
        .pad   (sts_irq),
        .c2p   (core_sts_irq)
    );

    sg13g2_IOPadOut4mA u_pad_sts_lock (
        .pad   (sts_lock),
        .c2p   (core_sts_lock)
    );

    sg13g2_IOPadOut4mA u_pad_sts_bist_done (
        .pad   (sts_bist_done),
        .c2p   (core_sts_bist_done)
    );

    sg13g2_IOPadOut4mA u_pad_sts_bist_fail (
        .pad   (sts_bist_fail),
        .c2p   (core_sts_bist_fail)
    );

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    // Supply pins are joined by abutment in the ring, so the pads have no
    // connection here and are kept against removal.
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_n1 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_n1 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_s2 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s1 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s2 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_s3 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e1 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_e2 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e1 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e2 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_e3 ();

    (* keep *) sg13g2_IOPadVdd    u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss    u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_w1 ();
    (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_w0 ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    crowley_core u_core (
        .clk_core      (core_clk_core),
        .rst_n         (core_rst_n),
        .test_mode     (core_test_mode),
        .scan_en       (core_scan_en),
        .mbist_en      (core_mbist_en),
        .pkt_clk       (core_pkt_clk),
        .pkt_island    (core_pkt_island),
        .pkt_data      (core_pkt_data),
        .aud_clk       (core_aud_clk),
        .tdm_bclk      (core_tdm_bclk),
        .tdm_fs        (core_tdm_fs),
        .tdm_sd        (core_tdm_sd),
        .spi_sck       (core_spi_sck),
        .spi_cs_n      (core_spi_cs_n),
        .spi_mosi      (core_spi_mosi),
        .spi_miso      (core_spi_miso),
        .sts_irq       (core_sts_irq),
        .sts_lock      (core_sts_lock),
        .sts_bist_done (core_sts_bist_done),
        .sts_bist_fail (core_sts_bist_fail)
    );

endmodule
