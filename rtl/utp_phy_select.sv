// PHY addresses, poll answer and selection of one UTOPIA interface.
module utp_phy_select (
  input  logic       utp_clk,
  input  logic       utp_rst_n,
  input  logic       base_rst_n,         // chip reset alone
  input  logic [4:0] phy_base,           // core clock
  input  logic [4:0] utp_addr,
  input  logic       utp_enb_n,
  input  logic [3:0] clav_next,          // status of each PHY after this edge
  output logic       utp_clav,
  output logic       utp_clav_oe,
  output logic       select_valid,
  output logic [1:0] select_phy
);

  logic [4:0] poll_addr_q;               // address pins, registered at the input
  logic [4:0] base_sync;
  logic [4:0] base_seen_q;
  logic [4:0] base_q;
  logic [4:0] phy_addr_q [4];
  logic [3:0] clav_phy_q;
  logic       select_valid_q;
  logic [1:0] select_phy_q;

  ces_sync #(.WIDTH(5), .STAGES(2)) u_base_sync (
    .clk   (utp_clk),
    .rst_n (base_rst_n),
    .d     (phy_base),
    .q     (base_sync)
  );

  // PHY ADDRESSES
  // The base is taken once two synchronized samples agree, and the four
  // addresses are registered so that a poll meets only a compare. These
  // registers are kept out of the UTOPIA reset. PHY_BASE is changed while
  // that reset is held, so the new addresses are in place when it ends.

  always_ff @(posedge utp_clk or negedge base_rst_n) begin
    if (!base_rst_n) begin
      base_seen_q <= 5'd0;
      base_q <= 5'd0;
      for (int n = 0; n < 4; n++) begin
        phy_addr_q[n] <= 5'(n);
      end
    end else begin
      base_seen_q <= base_sync;
      if (base_sync == base_seen_q) begin
        base_q <= base_sync;
      end
      for (int n = 0; n < 4; n++) begin
        phy_addr_q[n] <= base_q + 5'(n);
      end
    end
  end

  // POLL
  // Clav goes to its pad from the compare alone, with no register after it.

  logic [3:0] poll_match;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      poll_match[n] = poll_addr_q == phy_addr_q[n];
    end
  end

  assign utp_clav = (poll_match & clav_phy_q) != 4'b0000;
  assign utp_clav_oe = poll_match != 4'b0000;

  // SELECTION

  logic [3:0] select_match;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      select_match[n] = utp_addr == phy_addr_q[n];
    end
  end

  always_ff @(posedge utp_clk or negedge utp_rst_n) begin
    if (!utp_rst_n) begin
      poll_addr_q <= 5'h1f;
      clav_phy_q <= 4'b0000;
      select_valid_q <= 1'b0;
      select_phy_q <= 2'd0;
    end else begin
      poll_addr_q <= utp_addr;
      clav_phy_q <= clav_next;
      if (utp_enb_n) begin
        select_valid_q <= select_match != 4'b0000;
        select_phy_q <= {select_match[3] || select_match[2], select_match[3] || select_match[1]};
      end
    end
  end

  assign select_valid = select_valid_q;
  assign select_phy = select_phy_q;

endmodule
