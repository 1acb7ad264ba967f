// Core of the chip: four circuits, shared decoder and reassembly, ports and registers.
module ces_core #(
  parameter int DEC_WIDTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI and interrupt
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // UTOPIA receive interface (cells to the ATM layer)
  input  logic        utp_clk,
  input  logic [4:0]  utp_rx_addr,
  input  logic        utp_rx_enb_n,
  output logic [15:0] utp_rx_data,
  output logic [15:0] utp_rx_data_oe,
  output logic        utp_rx_soc,
  output logic        utp_rx_prty,
  output logic        utp_rx_cell_oe,       // soc and prty
  output logic        utp_rx_clav,
  output logic        utp_rx_clav_oe,

  // UTOPIA transmit interface (cells from the ATM layer)
  input  logic [4:0]  utp_tx_addr,
  input  logic        utp_tx_enb_n,
  input  logic [15:0] utp_tx_data,
  input  logic        utp_tx_soc,
  input  logic        utp_tx_prty,
  output logic        utp_tx_clav,
  output logic        utp_tx_clav_oe,

  // tributary bus
  input  logic        trib_clk,
  input  logic        trib_sync,
  input  logic [7:0]  trib_add_data,
  input  logic        trib_add_valid,
  output logic [7:0]  trib_drop_data,
  output logic        trib_drop_valid
);

  // REGISTER FILE OUTPUTS
  logic            utp_reset;
  logic            trib_reset;
  logic [3:0]      circuit_reset;
  logic [4:0]      phy_base;
  logic [3:0]      cfg_e3;
  logic [4*4-1:0]  cfg_kp_shift;
  logic [4*4-1:0]  cfg_ki_shift;
  logic [4*32-1:0] tx_header;
  logic [4*32-1:0] rx_header;
  logic [4*15-1:0] fill_target;
  logic            bist_start;
  logic [3:0]      bist_macro;

  // RESETS
  // Software resets are masked in test_mode, so a shifted pattern never
  // resets a domain.
  logic       core_rst_n;
  logic       utp_rst_n;
  logic       utp_chip_rst_n;
  logic       core_utp_rst_n;
  logic       trib_rst_n;
  logic       core_trib_rst_n;
  logic       utp_source_n;
  logic       trib_source_n;
  logic [3:0] bist_hold;
  logic [3:0] circuit_reset_request;
  logic [3:0] circuit_rst_n;
  logic       utp_reset_held_q;
  logic       reasm_idle;

  // UTP_RESET waits until reassembly is between cells, and reassembly starts
  // no cell while the bit is set. The reset clears the transmit slots at
  // once, so a cell read out at that moment would get words of a cleared slot.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      utp_reset_held_q <= 1'b0;
    end else begin
      utp_reset_held_q <= utp_reset && reasm_idle;
    end
  end

  assign utp_source_n = rst_n && !(utp_reset_held_q && !test_mode);
  assign trib_source_n = rst_n && !(trib_reset && !test_mode);
  assign circuit_reset_request = (circuit_reset | bist_hold) & {4{!test_mode}};

  ces_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ces_reset_sync u_utp_reset (
    .clk       (utp_clk),
    .rst_in_n  (utp_source_n),
    .test_mode (test_mode),
    .rst_out_n (utp_rst_n)
  );

  // PHY addresses, reset by rst_n alone
  ces_reset_sync u_utp_chip_reset (
    .clk       (utp_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (utp_chip_rst_n)
  );

  ces_reset_sync u_core_utp_reset (
    .clk       (core_clk),
    .rst_in_n  (utp_source_n),
    .test_mode (test_mode),
    .rst_out_n (core_utp_rst_n)
  );

  ces_reset_sync u_trib_reset (
    .clk       (trib_clk),
    .rst_in_n  (trib_source_n),
    .test_mode (test_mode),
    .rst_out_n (trib_rst_n)
  );

  ces_reset_sync u_core_trib_reset (
    .clk       (core_clk),
    .rst_in_n  (trib_source_n),
    .test_mode (test_mode),
    .rst_out_n (core_trib_rst_n)
  );

  for (genvar n = 0; n < 4; n++) begin : g_circuit_reset
    ces_reset_sync u_reset (
      .clk       (core_clk),
      .rst_in_n  (rst_n && !circuit_reset_request[n]),
      .test_mode (test_mode),
      .rst_out_n (circuit_rst_n[n])
    );
  end

  // DECODER CANCEL HOLD
  // rx_matrix_ctrl stays in its reset state from the rise of a circuit reset
  // until the decoder has dropped the circuit's job.
  logic [3:0] job_cancel;
  logic [3:0] job_cancel_ack;
  logic [3:0] cancel_d_q;
  logic [3:0] rx_hold_q;

  // The cancel is registered, because the decoder gates its memory requests
  // with it. The circuit's write-backs then stop two cycles after its reset.
  // A write-back can still wait in a circuit 0 or 3 link when the decoder
  // acknowledges, so the hold also waits for the circuit's links to drain.
  logic [3:0] job_cancel_q;
  logic [3:0] cancel_acked_q;
  logic [3:0] circuit_links_empty;
  logic [3:0] cancel_start;
  logic [3:0] hold_release;

  assign job_cancel = job_cancel_q;
  assign cancel_start = job_cancel & ~cancel_d_q;
  assign hold_release = (cancel_acked_q | job_cancel_ack) & circuit_links_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_cancel_q <= '0;
      cancel_d_q <= '0;
      cancel_acked_q <= '0;
      rx_hold_q  <= '1;
    end else begin
      job_cancel_q <= circuit_reset_request;
      cancel_d_q <= job_cancel;
      cancel_acked_q <= (cancel_acked_q | job_cancel_ack) & rx_hold_q & ~hold_release & ~cancel_start;
      rx_hold_q  <= cancel_start | (rx_hold_q & ~hold_release);
    end
  end

  // SPI INPUTS
  // The select is synchronized inverted so that it resets to idle.
  logic spi_sclk_s;
  logic spi_select_s;
  logic spi_mosi_s;

  ces_sync #(.WIDTH(3)) u_spi_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({spi_sclk, !spi_cs_n, spi_mosi}),
    .q     ({spi_sclk_s, spi_select_s, spi_mosi_s})
  );

  // SHARED SIGNALS OF THE CIRCUITS
  logic [3:0]      add_valid;
  logic [3:0]      add_ready;
  logic [4*8-1:0]  add_data;
  logic [3:0]      drop_valid;
  logic [3:0]      drop_ready;
  logic [4*8-1:0]  drop_data;
  logic [4*32-1:0] rate_word;
  logic [3:0]      add_dropped_inc;

  logic [3:0]      cell_req;
  logic [3:0]      cell_gnt;
  logic [3:0]      cell_octet_valid;
  logic [4*8-1:0]  cell_octet_data;
  logic [3:0]      cell_octet_ready;
  logic [3:0]      cells_overtaken_inc;
  logic [3:0]      cells_sent_inc;
  logic            utp_aborted_inc;

  logic            cell_valid;
  logic [1:0]      cell_circuit;
  logic [4:0]      cell_word_addr;
  logic [15:0]     cell_word;
  logic            cell_done;
  logic            utp_parity_inc;
  logic            utp_runt_inc;
  logic            utp_refused_inc;

  logic [3:0]      open_req;
  logic [3:0]      open_ok;
  logic [4*7-1:0]  base_row;
  logic [3:0]      close_req;
  logic [7:0]      close_erase_count;
  logic [4*7-1:0]  close_erase_pos;
  logic [3:0]      column_step;
  logic [7:0]      column_count;
  logic [3:0]      wr_a_valid;
  logic [3:0]      wr_a_ready;
  logic [9:0]      wr_a_addr;
  logic [63:0]     wr_a_wdata;
  logic [7:0]      wr_a_lanes;
  logic [3:0]      wr_b_valid;
  logic [3:0]      wr_b_ready;
  logic [9:0]      wr_b_addr;
  logic [63:0]     wr_b_wdata;
  logic [7:0]      wr_b_lanes;

  logic [3:0]      cells_received_inc;
  logic [4*8-1:0]  cells_lost_add;
  logic [3:0]      cells_misinserted_inc;
  logic [3:0]      hunt_discarded_inc;
  logic [3:0]      sn_corrected_inc;
  logic [3:0]      sn_discarded_inc;
  logic [3:0]      header_mismatch_inc;
  logic [3:0]      overflow_inc;
  logic [3:0]      rx_sync;

  logic [3:0]      job_req;
  logic [4*7-1:0]  job_base_row;
  logic [4*8-1:0]  job_erase_count;
  logic [4*4*7-1:0] job_erase_pos;
  logic [3:0]      decoder_job_done;
  logic [3:0]      job_done;
  logic [1:0]      mem_circuit;
  logic [1:0]      mem_valid;
  logic [1:0]      mem_ready;
  logic [1:0]      mem_write;
  logic [2*10-1:0] mem_addr;
  logic [2*64-1:0] mem_wdata;
  logic [2*8-1:0]  mem_lanes;
  logic [1:0]      mem_rvalid;
  logic [2*64-1:0] mem_rdata;
  logic [3:0]      rows_corrected_inc;
  logic [3:0]      rows_failed_inc;

  logic [3:0]      underrun_inc;
  logic [3:0]      playing;
  logic [4*15-1:0] fill_octets;

  // decoder ports of each circuit, index [bank][circuit]
  logic [3:0]      decoder_ready [2];
  logic [3:0]      decoder_rvalid [2];
  logic [63:0]     decoder_rdata [2][4];

  // memory BIST, macro m = 3n + {transmit, receive A, receive B}
  logic [11:0]     bist_en;
  logic [11:0]     bist_ready;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [9:0]      bist_addr;
  logic [63:0]     bist_din;
  logic [63:0]     bist_bm;
  logic [63:0]     macro_rdata [12];
  logic [63:0]     bist_rdata;
  logic [3:0]      bist_allowed;
  logic            bist_busy;
  logic            bist_done;
  logic            bist_fail;
  logic            bist_refused;
  logic [3:0]      bist_last_macro;
  logic            bist_done_pulse;

  // CIRCUITS
  // Unused ports of the memory arbiters are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar n = 0; n < 4; n++) begin : gen_circuit
    logic        seg_mem_valid;
    logic        seg_mem_ready;
    logic        seg_mem_write;
    logic [9:0]  seg_mem_addr;
    logic [63:0] seg_mem_wdata;
    logic [7:0]  seg_mem_lanes;
    logic        seg_mem_rvalid;

    logic [7:0]  rows_ready;
    logic [6:0]  play_row;
    logic        row_release;
    logic        play_valid;
    logic        play_ready;
    logic        play_bank;
    logic [9:0]  play_addr;
    logic        play_rvalid;
    logic [63:0] play_rdata;
    logic [1:0]  play_ready_bank;
    logic [1:0]  play_rvalid_bank;

    // decoder requests and responses at the memory ports, index = bank
    logic [1:0]  port_valid;
    logic [1:0]  port_ready;
    logic [1:0]  port_write;
    logic [9:0]  port_addr [2];
    logic [63:0] port_wdata [2];
    logic [7:0]  port_lanes [2];
    logic [1:0]  port_rvalid;
    logic [63:0] port_rdata [2];
    logic [1:0]  link_empty;

    seg_engine u_seg (
      .clk                 (core_clk),
      .rst_n               (circuit_rst_n[n]),
      .add_valid           (add_valid[n]),
      .add_ready           (add_ready[n]),
      .add_data            (add_data[n*8 +: 8]),
      .mem_valid           (seg_mem_valid),
      .mem_ready           (seg_mem_ready),
      .mem_write           (seg_mem_write),
      .mem_addr            (seg_mem_addr),
      .mem_wdata           (seg_mem_wdata),
      .mem_lanes           (seg_mem_lanes),
      .mem_rvalid          (seg_mem_rvalid),
      .mem_rdata           (macro_rdata[3*n]),
      .cell_req            (cell_req[n]),
      .cell_gnt            (cell_gnt[n]),
      .cell_octet_valid    (cell_octet_valid[n]),
      .cell_octet_data     (cell_octet_data[n*8 +: 8]),
      .cell_octet_ready    (cell_octet_ready[n]),
      .cells_overtaken_inc (cells_overtaken_inc[n])
    );

    sram_port u_tx_mem (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .p0_valid   (seg_mem_valid),
      .p0_ready   (seg_mem_ready),
      .p0_write   (seg_mem_write),
      .p0_addr    (seg_mem_addr),
      .p0_wdata   (seg_mem_wdata),
      .p0_lanes   (seg_mem_lanes),
      .p0_rvalid  (seg_mem_rvalid),
      .p1_valid   (1'b0),
      .p1_ready   (),
      .p1_write   (1'b0),
      .p1_addr    (10'd0),
      .p1_wdata   (64'd0),
      .p1_lanes   (8'd0),
      .p1_rvalid  (),
      .p2_valid   (1'b0),
      .p2_ready   (),
      .p2_write   (1'b0),
      .p2_addr    (10'd0),
      .p2_wdata   (64'd0),
      .p2_lanes   (8'd0),
      .p2_rvalid  (),
      .rdata      (macro_rdata[3*n]),
      .bist_en    (bist_en[3*n]),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_bm    (bist_bm),
      .bist_ready (bist_ready[3*n])
    );

    rx_matrix_ctrl u_rx_ctrl (
      .clk               (core_clk),
      .rst_n             (circuit_rst_n[n]),
      .hold              (rx_hold_q[n]),
      .open_req          (open_req[n]),
      .open_ok           (open_ok[n]),
      .base_row          (base_row[n*7 +: 7]),
      .close_req         (close_req[n]),
      .close_erase_count (close_erase_count),
      .close_erase_pos   (close_erase_pos),
      .column_step       (column_step[n]),
      .column_count      (column_count),
      .job_req           (job_req[n]),
      .job_base_row      (job_base_row[n*7 +: 7]),
      .job_erase_count   (job_erase_count[n*8 +: 8]),
      .job_erase_pos     (job_erase_pos[n*28 +: 28]),
      .job_done          (job_done[n]),
      .rows_ready        (rows_ready),
      .play_row          (play_row),
      .row_release       (row_release),
      .fill_octets       (fill_octets[n*15 +: 15])
    );

    playout_acr u_playout (
      .clk          (core_clk),
      .rst_n        (circuit_rst_n[n]),
      .rd_valid     (play_valid),
      .rd_ready     (play_ready),
      .rd_bank      (play_bank),
      .rd_addr      (play_addr),
      .rd_rvalid    (play_rvalid),
      .rd_rdata     (play_rdata),
      .rows_ready   (rows_ready),
      .play_row     (play_row),
      .row_release  (row_release),
      .fill_octets  (fill_octets[n*15 +: 15]),
      .drop_valid   (drop_valid[n]),
      .drop_ready   (drop_ready[n]),
      .drop_data    (drop_data[n*8 +: 8]),
      .cfg_e3       (cfg_e3[n]),
      .kp_shift     (cfg_kp_shift[n*4 +: 4]),
      .ki_shift     (cfg_ki_shift[n*4 +: 4]),
      .fill_target  (fill_target[n*15 +: 15]),
      .rate_word    (rate_word[n*32 +: 32]),
      .underrun_inc (underrun_inc[n]),
      .playing      (playing[n])
    );

    // PLAYOUT REQUEST REGISTER
    // The request is registered before the two memory ports, because the
    // port's grant to playout decides the cell write behind it in the same
    // cycle, and circuit 3's playout sits far from reasm_engine.
    logic       play_req_q;
    logic       play_bank_q;
    logic [9:0] play_addr_q;
    logic       play_req_ready;

    assign play_req_ready = play_bank_q ? play_ready_bank[1] : play_ready_bank[0];
    assign play_ready = !play_req_q || play_req_ready;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        play_req_q <= 1'b0;
        play_bank_q <= 1'b0;
        play_addr_q <= 10'd0;
      end else if (!circuit_rst_n[n]) begin
        play_req_q <= 1'b0;
      end else if (play_ready) begin
        play_req_q <= play_valid;
        play_bank_q <= play_bank;
        play_addr_q <= play_addr;
      end
    end

    assign play_rvalid = |play_rvalid_bank;
    assign play_rdata = play_rvalid_bank[1] ? macro_rdata[3*n+2] : macro_rdata[3*n+1];

    // DECODER LINK
    // Every circuit's requests and responses pass a register stage. Circuits
    // 0 and 3 sit at the north and south edges, far from the decoder. For
    // circuits 1 and 2 the stage keeps the memory port's arbitration out of
    // the decoder's request register: without it, the port's ready, which
    // depends on the reassembly's write valid, reached the decoder in the same
    // cycle (the worst setup path of the routed chip). The decoder has many
    // times the throughput it needs, so the extra cycles cost nothing that
    // matters.
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic decoder_valid;
      logic [82:0] link_data;

      assign decoder_valid = mem_valid[b] && (mem_circuit == 2'(n));

      mem_link #(.WIDTH(83)) u_link (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .up_valid          (decoder_valid),
        .up_ready          (decoder_ready[b][n]),
        .up_data           ({mem_write[b], mem_addr[b*10 +: 10], mem_wdata[b*64 +: 64], mem_lanes[b*8 +: 8]}),
        .down_valid        (port_valid[b]),
        .down_ready        (port_ready[b]),
        .down_data         (link_data),
        .response_valid_in (port_rvalid[b]),
        .response_data_in  (port_rdata[b]),
        .response_valid    (decoder_rvalid[b][n]),
        .response_data     (decoder_rdata[b][n]),
        .empty             (link_empty[b])
      );

      assign {port_write[b], port_addr[b], port_wdata[b], port_lanes[b]} = link_data;
    end

    assign port_rdata[0] = macro_rdata[3*n+1];
    assign port_rdata[1] = macro_rdata[3*n+2];

    sram_port u_rx_mem_a (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .p0_valid   (play_req_q && !play_bank_q),
      .p0_ready   (play_ready_bank[0]),
      .p0_write   (1'b0),
      .p0_addr    (play_addr_q),
      .p0_wdata   (64'd0),
      .p0_lanes   (8'd0),
      .p0_rvalid  (play_rvalid_bank[0]),
      .p1_valid   (wr_a_valid[n]),
      .p1_ready   (wr_a_ready[n]),
      .p1_write   (1'b1),
      .p1_addr    (wr_a_addr),
      .p1_wdata   (wr_a_wdata),
      .p1_lanes   (wr_a_lanes),
      .p1_rvalid  (),
      .p2_valid   (port_valid[0]),
      .p2_ready   (port_ready[0]),
      .p2_write   (port_write[0]),
      .p2_addr    (port_addr[0]),
      .p2_wdata   (port_wdata[0]),
      .p2_lanes   (port_lanes[0]),
      .p2_rvalid  (port_rvalid[0]),
      .rdata      (macro_rdata[3*n+1]),
      .bist_en    (bist_en[3*n+1]),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_bm    (bist_bm),
      .bist_ready (bist_ready[3*n+1])
    );

    sram_port u_rx_mem_b (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .p0_valid   (play_req_q && play_bank_q),
      .p0_ready   (play_ready_bank[1]),
      .p0_write   (1'b0),
      .p0_addr    (play_addr_q),
      .p0_wdata   (64'd0),
      .p0_lanes   (8'd0),
      .p0_rvalid  (play_rvalid_bank[1]),
      .p1_valid   (wr_b_valid[n]),
      .p1_ready   (wr_b_ready[n]),
      .p1_write   (1'b1),
      .p1_addr    (wr_b_addr),
      .p1_wdata   (wr_b_wdata),
      .p1_lanes   (wr_b_lanes),
      .p1_rvalid  (),
      .p2_valid   (port_valid[1]),
      .p2_ready   (port_ready[1]),
      .p2_write   (port_write[1]),
      .p2_addr    (port_addr[1]),
      .p2_wdata   (port_wdata[1]),
      .p2_lanes   (port_lanes[1]),
      .p2_rvalid  (port_rvalid[1]),
      .rdata      (macro_rdata[3*n+2]),
      .bist_en    (bist_en[3*n+2]),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_bm    (bist_bm),
      .bist_ready (bist_ready[3*n+2])
    );

    // Write-backs can wait in a link after the decoder reports the matrix,
    // so the report is held until the links of the circuit are empty.
    logic done_pending_q;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        done_pending_q <= 1'b0;
      end else begin
        done_pending_q <= (done_pending_q || decoder_job_done[n]) && !(&link_empty);
      end
    end

    assign job_done[n] = (done_pending_q || decoder_job_done[n]) && (&link_empty);
    assign circuit_links_empty[n] = &link_empty;

    assign bist_allowed[n] = circuit_reset[n] && !rx_hold_q[n] && !test_mode;
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // DECODER
  rs_decoder #(.DEC_WIDTH(DEC_WIDTH)) u_decoder (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .job_req            (job_req),
    .job_base_row       (job_base_row),
    .job_erase_count    (job_erase_count),
    .job_erase_pos      (job_erase_pos),
    .job_done           (decoder_job_done),
    .job_cancel         (job_cancel),
    .job_cancel_ack     (job_cancel_ack),
    .mem_circuit        (mem_circuit),
    .mem_valid          (mem_valid),
    .mem_ready          (mem_ready),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_lanes          (mem_lanes),
    .mem_rvalid         (mem_rvalid),
    .mem_rdata          (mem_rdata),
    .rows_corrected_inc (rows_corrected_inc),
    .rows_failed_inc    (rows_failed_inc)
  );

  // Only the served circuit answers, so the responses are merged by OR.
  for (genvar b = 0; b < 2; b++) begin : g_decoder_bank
    always_comb begin
      mem_rdata[b*64 +: 64] = '0;
      for (int n = 0; n < 4; n++) begin
        mem_rdata[b*64 +: 64] = mem_rdata[b*64 +: 64] | (decoder_rdata[b][n] & {64{decoder_rvalid[b][n]}});
      end
    end

    assign mem_ready[b] = decoder_ready[b][mem_circuit];
    assign mem_rvalid[b] = |decoder_rvalid[b];
  end

  // REASSEMBLY
  // A circuit takes no cell until the decoder has dropped its old job, so
  // cells never meet rx_matrix_ctrl while it is held.
  logic [3:0] receive_active;

  assign receive_active = circuit_rst_n & ~rx_hold_q;

  reasm_engine u_reasm (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .circuit_active        (receive_active),
    .cell_valid            (cell_valid && !utp_reset),
    .cell_idle             (reasm_idle),
    .cell_circuit          (cell_circuit),
    .cell_word_addr        (cell_word_addr),
    .cell_word             (cell_word),
    .cell_done             (cell_done),
    .rx_header             (rx_header),
    .open_req              (open_req),
    .open_ok               (open_ok),
    .base_row              (base_row),
    .close_req             (close_req),
    .close_erase_count     (close_erase_count),
    .close_erase_pos       (close_erase_pos),
    .column_step           (column_step),
    .column_count          (column_count),
    .wr_a_valid            (wr_a_valid),
    .wr_a_ready            (wr_a_ready),
    .wr_a_addr             (wr_a_addr),
    .wr_a_wdata            (wr_a_wdata),
    .wr_a_lanes            (wr_a_lanes),
    .wr_b_valid            (wr_b_valid),
    .wr_b_ready            (wr_b_ready),
    .wr_b_addr             (wr_b_addr),
    .wr_b_wdata            (wr_b_wdata),
    .wr_b_lanes            (wr_b_lanes),
    .cells_received_inc    (cells_received_inc),
    .cells_lost_add        (cells_lost_add),
    .cells_misinserted_inc (cells_misinserted_inc),
    .hunt_discarded_inc    (hunt_discarded_inc),
    .sn_corrected_inc      (sn_corrected_inc),
    .sn_discarded_inc      (sn_discarded_inc),
    .header_mismatch_inc   (header_mismatch_inc),
    .overflow_inc          (overflow_inc),
    .rx_sync               (rx_sync)
  );

  // UTOPIA PORTS
  logic [15:0] rx_port_data;
  logic        rx_port_data_oe;
  logic        rx_port_data_low_oe;

  utp_rx_port u_utp_rx (
    .utp_clk            (utp_clk),
    .utp_rst_n          (utp_rst_n),
    .utp_chip_rst_n     (utp_chip_rst_n),
    .clk                (core_clk),
    .core_utp_rst_n     (core_utp_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .utp_rx_enb_n       (utp_rx_enb_n),
    .utp_rx_addr        (utp_rx_addr),
    .utp_rx_data        (rx_port_data),
    .utp_rx_soc         (utp_rx_soc),
    .utp_rx_prty        (utp_rx_prty),
    .utp_rx_data_oe     (rx_port_data_oe),
    .utp_rx_data_low_oe (rx_port_data_low_oe),
    .utp_rx_clav        (utp_rx_clav),
    .utp_rx_clav_oe     (utp_rx_clav_oe),
    .cell_req           (cell_req),
    .cell_gnt           (cell_gnt),
    .cell_octet_valid   (cell_octet_valid),
    .cell_octet_data    (cell_octet_data),
    .cell_octet_ready   (cell_octet_ready),
    .tx_header          (tx_header),
    .phy_base           (phy_base),
    .circuit_active     (circuit_rst_n),
    .cells_sent_inc     (cells_sent_inc),
    .utp_aborted_inc    (utp_aborted_inc)
  );

  utp_tx_port u_utp_tx (
    .utp_clk         (utp_clk),
    .utp_rst_n       (utp_rst_n),
    .utp_chip_rst_n  (utp_chip_rst_n),
    .clk             (core_clk),
    .core_utp_rst_n  (core_utp_rst_n),
    .scan_en         (scan_en),
    .utp_tx_data     (utp_tx_data),
    .utp_tx_soc      (utp_tx_soc),
    .utp_tx_prty     (utp_tx_prty),
    .utp_tx_enb_n    (utp_tx_enb_n),
    .utp_tx_addr     (utp_tx_addr),
    .utp_tx_clav     (utp_tx_clav),
    .utp_tx_clav_oe  (utp_tx_clav_oe),
    .cell_valid      (cell_valid),
    .cell_circuit    (cell_circuit),
    .cell_word_addr  (cell_word_addr),
    .cell_word       (cell_word),
    .cell_done       (cell_done),
    .phy_base        (phy_base),
    .circuit_active  (receive_active),
    .utp_parity_inc  (utp_parity_inc),
    .utp_runt_inc    (utp_runt_inc),
    .utp_refused_inc (utp_refused_inc)
  );

  // SCAN CHAIN ENDS
  // Chains enter on utp_tx_data[7:0] and leave on utp_rx_data[7:0]. The scan
  // flow inserts the chains between these two nets. Until then they are
  // joined, so in test_mode each of these inputs shows on its output pad.
  (* keep *) logic [7:0] scan_chain_in;
  (* keep *) logic [7:0] scan_chain_out;

  assign scan_chain_in = utp_tx_data[7:0];
  assign scan_chain_out = scan_chain_in;

  assign utp_rx_data[15:8] = rx_port_data[15:8];
  assign utp_rx_data[7:0] = test_mode ? scan_chain_out : rx_port_data[7:0];
  assign utp_rx_data_oe = {{8{rx_port_data_oe}}, {8{rx_port_data_low_oe}}};
  assign utp_rx_cell_oe = rx_port_data_oe;

  // TRIBUTARY PORT
  trib_port u_trib (
    .trib_clk        (trib_clk),
    .trib_rst_n      (trib_rst_n),
    .trib_sync       (trib_sync),
    .trib_add_data   (trib_add_data),
    .trib_add_valid  (trib_add_valid),
    .trib_drop_data  (trib_drop_data),
    .trib_drop_valid (trib_drop_valid),
    .clk             (core_clk),
    .core_trib_rst_n (core_trib_rst_n),
    .add_valid       (add_valid),
    .add_ready       (add_ready),
    .add_data        (add_data),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_data       (drop_data),
    .rate_word       (rate_word),
    .circuit_active  (circuit_rst_n),
    .add_dropped_inc (add_dropped_inc)
  );

  // MEMORY BIST
  // bist_en is one-hot, so the selected read register is picked by AND-OR.
  always_comb begin
    bist_rdata = '0;
    for (int m = 0; m < 12; m++) begin
      bist_rdata = bist_rdata | (macro_rdata[m] & {64{bist_en[m]}});
    end
  end

  mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .macro_sel    (bist_macro),
    .allowed      (bist_allowed),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .refused      (bist_refused),
    .last_macro   (bist_last_macro),
    .done_pulse   (bist_done_pulse),
    .circuit_hold (bist_hold),
    .bist_en      (bist_en),
    .bist_ready   (bist_ready),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_rdata   (bist_rdata)
  );

  // REGISTERS
  spi_regs #(.DEC_WIDTH(DEC_WIDTH)) u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .spi_sclk_s            (spi_sclk_s),
    .spi_cs_n_s            (!spi_select_s),
    .spi_mosi_s            (spi_mosi_s),
    .spi_miso              (spi_miso),
    .irq_n                 (irq_n),
    .cells_sent_inc        (cells_sent_inc),
    .cells_overtaken_inc   (cells_overtaken_inc),
    .cells_received_inc    (cells_received_inc),
    .cells_lost_add        (cells_lost_add),
    .cells_misinserted_inc (cells_misinserted_inc),
    .hunt_discarded_inc    (hunt_discarded_inc),
    .sn_corrected_inc      (sn_corrected_inc),
    .sn_discarded_inc      (sn_discarded_inc),
    .header_mismatch_inc   (header_mismatch_inc),
    .job_done              (job_done),
    .rows_corrected_inc    (rows_corrected_inc),
    .rows_failed_inc       (rows_failed_inc),
    .overflow_inc          (overflow_inc),
    .underrun_inc          (underrun_inc),
    .add_dropped_inc       (add_dropped_inc),
    .utp_parity_inc        (utp_parity_inc),
    .utp_runt_inc          (utp_runt_inc),
    .utp_refused_inc       (utp_refused_inc),
    .utp_aborted_inc       (utp_aborted_inc),
    .rx_sync               (rx_sync),
    .playing               (playing),
    .rate_word             (rate_word),
    .fill                  (fill_octets),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_refused          (bist_refused),
    .bist_last_macro       (bist_last_macro),
    .bist_done_pulse       (bist_done_pulse),
    .utp_reset             (utp_reset),
    .trib_reset            (trib_reset),
    .circuit_reset         (circuit_reset),
    .phy_base              (phy_base),
    .cfg_e3                (cfg_e3),
    .cfg_kp_shift          (cfg_kp_shift),
    .cfg_ki_shift          (cfg_ki_shift),
    .tx_header             (tx_header),
    .rx_header             (rx_header),
    .fill_target           (fill_target),
    .bist_start            (bist_start),
    .bist_macro            (bist_macro)
  );

endmodule
