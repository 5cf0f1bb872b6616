module hpr_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 20.0;
  localparam int CORE_CYCLES = 400;
  localparam int SHIFT_CYCLES = 16;
  localparam int AHB_TIMEOUT = 400;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = 'x;
  logic [35:0] scan_out;
  real period_ns = 0.6944;

  // payloads are unknown outside an offered window, so that only valid, ready and the AHB controls can
  // make a control output known
  logic [3:0]   port_rx_valid = '0;
  logic [511:0] port_rx_data = 'x;
  logic [13:0]  port_rx_len = 'x;
  logic [3:0]   buf_rx_valid = '0;
  logic [511:0] buf_rx_data = 'x;
  logic [13:0]  buf_rx_len = 'x;

  logic [3:0] port_rx_ready;
  logic [3:0] port_tx_valid;
  logic [3:0] port_tx_error;
  logic [3:0] buf_tx_valid;
  logic [3:0] buf_tx_error;
  logic [3:0] buf_rx_ready;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;
  logic shift_checked = 1'b0;
  int errors = 0;
  int windows = 0;
  int idle_unknown_errors = 0;

  hpr_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .block_id          (4'h9),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .port0_rx_valid     (port_rx_valid[0]),
    .port0_rx_ready     (port_rx_ready[0]),
    .port0_rx_data      (port_rx_data),
    .port0_rx_len       (port_rx_len),
    .port0_tx_valid     (port_tx_valid[0]),
    .port0_tx_ready     (1'b1),
    .port0_tx_data      (),
    .port0_tx_len       (),
    .port0_tx_bytes     (),
    .port0_tx_consumed  (),
    .port0_tx_error     (port_tx_error[0]),
    .buf0_tx_valid      (buf_tx_valid[0]),
    .buf0_tx_ready      (1'b1),
    .buf0_tx_data       (),
    .buf0_tx_len        (),
    .buf0_tx_bytes      (),
    .buf0_tx_consumed   (),
    .buf0_tx_error      (buf_tx_error[0]),
    .buf0_rx_valid      (buf_rx_valid[0]),
    .buf0_rx_ready      (buf_rx_ready[0]),
    .buf0_rx_data       (buf_rx_data),
    .buf0_rx_len        (buf_rx_len),
    .port1_rx_valid     (port_rx_valid[1]),
    .port1_rx_ready     (port_rx_ready[1]),
    .port1_rx_data      (port_rx_data),
    .port1_rx_len       (port_rx_len),
    .port1_tx_valid     (port_tx_valid[1]),
    .port1_tx_ready     (1'b1),
    .port1_tx_data      (),
    .port1_tx_len       (),
    .port1_tx_bytes     (),
    .port1_tx_consumed  (),
    .port1_tx_error     (port_tx_error[1]),
    .buf1_tx_valid      (buf_tx_valid[1]),
    .buf1_tx_ready      (1'b1),
    .buf1_tx_data       (),
    .buf1_tx_len        (),
    .buf1_tx_bytes      (),
    .buf1_tx_consumed   (),
    .buf1_tx_error      (buf_tx_error[1]),
    .buf1_rx_valid      (buf_rx_valid[1]),
    .buf1_rx_ready      (buf_rx_ready[1]),
    .buf1_rx_data       (buf_rx_data),
    .buf1_rx_len        (buf_rx_len),
    .port2_rx_valid     (port_rx_valid[2]),
    .port2_rx_ready     (port_rx_ready[2]),
    .port2_rx_data      (port_rx_data),
    .port2_rx_len       (port_rx_len),
    .port2_tx_valid     (port_tx_valid[2]),
    .port2_tx_ready     (1'b1),
    .port2_tx_data      (),
    .port2_tx_len       (),
    .port2_tx_bytes     (),
    .port2_tx_consumed  (),
    .port2_tx_error     (port_tx_error[2]),
    .buf2_tx_valid      (buf_tx_valid[2]),
    .buf2_tx_ready      (1'b1),
    .buf2_tx_data       (),
    .buf2_tx_len        (),
    .buf2_tx_bytes      (),
    .buf2_tx_consumed   (),
    .buf2_tx_error      (buf_tx_error[2]),
    .buf2_rx_valid      (buf_rx_valid[2]),
    .buf2_rx_ready      (buf_rx_ready[2]),
    .buf2_rx_data       (buf_rx_data),
    .buf2_rx_len        (buf_rx_len),
    .port3_rx_valid     (port_rx_valid[3]),
    .port3_rx_ready     (port_rx_ready[3]),
    .port3_rx_data      (port_rx_data),
    .port3_rx_len       (port_rx_len),
    .port3_tx_valid     (port_tx_valid[3]),
    .port3_tx_ready     (1'b1),
    .port3_tx_data      (),
    .port3_tx_len       (),
    .port3_tx_bytes     (),
    .port3_tx_consumed  (),
    .port3_tx_error     (port_tx_error[3]),
    .buf3_tx_valid      (buf_tx_valid[3]),
    .buf3_tx_ready      (1'b1),
    .buf3_tx_data       (),
    .buf3_tx_len        (),
    .buf3_tx_bytes      (),
    .buf3_tx_consumed   (),
    .buf3_tx_error      (buf_tx_error[3]),
    .buf3_rx_valid      (buf_rx_valid[3]),
    .buf3_rx_ready      (buf_rx_ready[3]),
    .buf3_rx_data       (buf_rx_data),
    .buf3_rx_len        (buf_rx_len),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  task automatic fail(string text);
    errors++;
    $error("%0t: %s", $realtime, text);
  endtask

  // checks
  always @(posedge core_clk) begin
    if (core_checked) begin
      if ($isunknown({port_rx_ready, port_tx_valid, buf_tx_valid, buf_rx_ready})) begin
        fail($sformatf("a valid or ready is unknown: port_rx_ready %b port_tx_valid %b buf_tx_valid %b buf_rx_ready %b",
                       port_rx_ready, port_tx_valid, buf_tx_valid, buf_rx_ready));
      end
      // an error flag belongs to its window, so it is judged while its valid is high
      for (int n = 0; n < 4; n++) begin
        if (port_tx_valid[n] !== 1'b0 && port_tx_error[n] !== 1'b0 && port_tx_error[n] !== 1'b1) begin
          fail($sformatf("port%0d_tx_error is unknown in an offered window", n));
        end
        if (buf_tx_valid[n] !== 1'b0 && buf_tx_error[n] !== 1'b0 && buf_tx_error[n] !== 1'b1) begin
          fail($sformatf("buf%0d_tx_error is unknown in an offered window", n));
        end
        if ($isunknown({port_tx_error[n], buf_tx_error[n]})) begin
          idle_unknown_errors++;
        end
      end
    end
    if (shift_checked && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is unknown in shift mode: %b", scan_out));
    end
  end

  // every input window is taken once, and every output window at once
  always @(posedge core_clk) begin
    port_rx_valid <= port_rx_valid & ~port_rx_ready;
    buf_rx_valid <= buf_rx_valid & ~buf_rx_ready;
    for (int n = 0; n < 4; n++) begin
      windows += (port_tx_valid[n] === 1'b1) + (buf_tx_valid[n] === 1'b1);
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_checked && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("hreadyout %b or hresp %b is unknown", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
    end
    ahb_hsel <= 1'b0;
    ahb_haddr <= 'x;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    waited = 0;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      waited++;
      @(posedge fabric_clk);
    end
    if (waited == AHB_TIMEOUT) begin
      fail($sformatf("AHB read 0x%03h never ends", address));
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB read 0x%03h ends with hresp %b", address, ahb_hresp));
    end
    data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] data;
    int polls;

    // the bench's reset sequence: both resets low from power-up for their minimum length, released together
    #(RESET_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // a reset ends at the second rising edge of its clock after the pin rises
    fork
      begin
        repeat (2) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (2) @(posedge fabric_clk);
        fabric_checked = 1'b1;
      end
    join
    $display("resets ended at %0t", $realtime);

    ahb_read(REG_ID, data);
    $display("ID %h", data);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 20);
    $display("STATUS %h after %0d reads", data, polls);
    if (data[0] !== 1'b1) begin
      fail("the key table is not cleared after reset");
    end

    // one window into every link, short enough that each comes out raw or in error
    @(negedge core_clk);
    port_rx_data = '0;
    port_rx_len = 14'd10;
    port_rx_valid = 4'hf;
    buf_rx_data = '0;
    buf_rx_len = 14'd10;
    buf_rx_valid = 4'hf;
    while (port_rx_valid !== 4'h0 || buf_rx_valid !== 4'h0) begin
      @(negedge core_clk);
    end
    port_rx_data = 'x;
    port_rx_len = 'x;
    buf_rx_data = 'x;
    buf_rx_len = 'x;
    repeat (CORE_CYCLES) @(posedge core_clk);
    if (windows != 8) begin
      fail($sformatf("%0d windows came out of 8 sent", windows));
    end

    // shift mode
    @(negedge core_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (2) @(posedge core_clk);
    shift_checked = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge core_clk);
      scan_in = ~scan_in;
    end
    @(posedge core_clk);

    $display("RESET checked %0d core cycles and %0d in shift mode, %0d errors", CORE_CYCLES, SHIFT_CYCLES, errors);
    $display("RESET error flags unknown outside a window: %0d flag cycles", idle_unknown_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
