`timescale 1ns/1ps

module four_state_tb;

  localparam real SMP_HALF_NS = 4.255;
  localparam real HOST_HALF_NS = 10.0;

  // DUT PORTS
  logic        clk_smp;
  logic        rst_smp_n;
  logic [13:0] adc_a1;
  logic [13:0] adc_b1;
  logic [13:0] adc_b2;
  logic [13:0] adc_rm;
  logic [31:0] lo_tune_in;
  logic [31:0] lo_tune_lo;
  logic [4:0]  lo_ratio_n;
  logic [4:0]  lo_ratio_m;
  logic        lo_strobe;
  logic        lo_lock;
  logic        lo_step_ack;
  logic        clk_host;
  logic        rst_host_n;
  logic [31:0] host_rx_data;
  logic        host_rx_valid;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_valid;
  logic        host_tx_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mrx_core dut (
    .clk_smp       (clk_smp),
    .adc_a1        (adc_a1),
    .adc_b1        (adc_b1),
    .adc_b2        (adc_b2),
    .adc_rm        (adc_rm),
    .lo_tune_in    (lo_tune_in),
    .lo_tune_lo    (lo_tune_lo),
    .lo_ratio_n    (lo_ratio_n),
    .lo_ratio_m    (lo_ratio_m),
    .lo_strobe     (lo_strobe),
    .lo_lock       (lo_lock),
    .lo_step_ack   (lo_step_ack),
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .rst_smp_n     (rst_smp_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk_smp = 1'b0;
    #1.0;
    forever #(SMP_HALF_NS) clk_smp = ~clk_smp;
  end

  initial begin
    clk_host = 1'b0;
    #3.003;
    forever #(HOST_HALF_NS) clk_host = ~clk_host;
  end

  // OUTPUT CHECK
  // A reduction XOR is x when any bit of the bus is x or z.
  logic checking;
  int   errors;
  int   samples;
  int   words_taken;
  int   strobes;
  int   resets_checked;

  task automatic check_output(input string name, input logic value);
    if (value === 1'bx) begin
      errors++;
      if (errors <= 20) $display("FOUR-STATE FAIL %0.3f ns: %s is unknown", $realtime, name);
    end
  endtask

  task automatic check_outputs();
    if (!checking) return;
    samples++;
    check_output("lo_tune_in", ^lo_tune_in);
    check_output("lo_tune_lo", ^lo_tune_lo);
    check_output("lo_ratio_n", ^lo_ratio_n);
    check_output("lo_ratio_m", ^lo_ratio_m);
    check_output("lo_strobe", lo_strobe);
    check_output("host_rx_ready", host_rx_ready);
    check_output("host_tx_valid", host_tx_valid);
    check_output("host_tx_data", ^host_tx_data);
    check_output("scan_out", ^scan_out);
  endtask

  always @(negedge clk_smp) check_outputs();
  always @(negedge clk_host) check_outputs();

  always @(posedge clk_host) begin
    if (host_tx_valid === 1'b1 && host_tx_ready) words_taken++;
  end

  always @(posedge lo_strobe) strobes++;

  // SRAM CAPTURE REGISTERS
  // No port shows their reset value, because a wrapper's data is taken only in the cycle after a capture. They are
  // read by hierarchical reference late in each clk_smp reset instead.
  task automatic check_cleared(input string name, input logic [63:0] value);
    if (value !== 64'h0) begin
      errors++;
      if (errors <= 20) begin
        if (^value === 1'bx) $display("FOUR-STATE FAIL %0.3f ns: %s is unknown in reset", $realtime, name);
        else $display("FOUR-STATE FAIL %0.3f ns: %s is %h in reset", $realtime, name, value);
      end
    end
  endtask

  task automatic check_capture_registers();
    check_cleared("u_plan_ram.rd_data", dut.u_plan_ram.rd_data);
    check_cleared("u_count_ram.rd_data", 64'(dut.u_count_ram.rd_data));
    check_cleared("u_corr_ram_0.rd_data", dut.u_corr_ram_0.rd_data);
    check_cleared("u_corr_ram_1.rd_data", dut.u_corr_ram_1.rd_data);
    check_cleared("u_corr_ram_2.rd_data", dut.u_corr_ram_2.rd_data);
    check_cleared("u_corr_ram_3.rd_data", dut.u_corr_ram_3.rd_data);
    check_cleared("u_history_ram.rd_data", 64'(dut.u_history_ram.rd_data));
    resets_checked++;
  endtask

  // PACKETS
  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [1:0] length, input logic [8:0] address);
    logic [23:0] upper;
    logic [7:0]  crc;
    upper = {8'hA7, opcode, length, address, 1'b0};
    crc = 8'h00;
    for (int bit_number = 23; bit_number >= 0; bit_number--) begin
      logic feedback;
      feedback = crc[7] ^ upper[bit_number];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return {upper, crc};
  endfunction

  task automatic send_word(input logic [31:0] word);
    @(negedge clk_host);
    host_rx_valid = 1'b1;
    host_rx_data = word;
    do @(posedge clk_host); while (host_rx_ready !== 1'b1);
    @(negedge clk_host);
    host_rx_valid = 1'b0;
    host_rx_data = 32'h0;
  endtask

  task automatic load_entry(input logic [8:0] entry);
    send_word(header(4'h1, 2'd2, entry));
    send_word(32'h0400_0000 + {entry, 20'h0});
    send_word(32'hA000_0000 + entry);
    send_word(header(4'h2, 2'd1, entry));
    send_word({11'd64, 11'd4, 5'd1, 5'd1});
    for (int channel = 0; channel < 4; channel++) begin
      send_word(header(4'h4 + 4'(channel), 2'd2, entry));
      send_word(32'h0);
      send_word(32'h4000_0000);
    end
  endtask

  task automatic write_register(input logic [2:0] number, input logic [31:0] value);
    send_word(header(4'h8, 2'd1, {6'd0, number}));
    send_word(value);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // RESETS
  task automatic smp_reset();
    @(negedge clk_host);
    rst_smp_n = 1'b0;
    wait_smp(30);
    check_capture_registers();
    rst_smp_n = 1'b1;
  endtask

  task automatic host_reset();
    @(negedge clk_host);
    rst_host_n = 1'b0;
    repeat (12) @(posedge clk_host);
    rst_host_n = 1'b1;
  endtask

  // STIMULUS
  initial begin
    checking = 1'b0;
    errors = 0;
    samples = 0;
    words_taken = 0;
    strobes = 0;
    resets_checked = 0;
    rst_smp_n = 1'b1;
    rst_host_n = 1'b1;
    adc_a1 = 14'h0123;
    adc_b1 = 14'h3ED0;
    adc_b2 = 14'h0040;
    adc_rm = 14'h3FFF;
    lo_lock = 1'b1;
    lo_step_ack = 1'b0;
    host_rx_data = 32'h0;
    host_rx_valid = 1'b0;
    host_tx_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;

    // Both resets together. Checking starts once the clk_smp domain is in reset, eight edges after rst_smp_n
    // falls, and stays on to the end.
    #50.0;
    rst_smp_n = 1'b0;
    rst_host_n = 1'b0;
    wait_smp(10);
    checking = 1'b1;
    wait_smp(20);
    check_capture_registers();
    rst_smp_n = 1'b1;
    repeat (4) @(posedge clk_host);
    rst_host_n = 1'b1;
    wait_smp(300);

    // Register and table traffic, then a sweep of two points
    write_register(3'd1, 32'd1);
    load_entry(9'd0);
    load_entry(9'd1);
    write_register(3'd0, 32'd1);
    send_word(header(4'h9, 2'd0, 9'd6));
    wait_smp(400);

    // Each reset alone
    smp_reset();
    wait_smp(300);
    host_reset();
    wait_smp(300);
    write_register(3'd0, 32'd1);
    wait_smp(100);
    host_reset();
    smp_reset();
    wait_smp(300);

    if (words_taken < 66 || strobes < 4 || resets_checked < 3) begin
      errors++;
      $display("FOUR-STATE FAIL only %0d record words, %0d strobes and %0d clk_smp resets", words_taken, strobes,
               resets_checked);
    end
    $display("FOUR-STATE %0d samples of every output, %0d record words, %0d strobes, %0d clk_smp resets, %0.1f us",
             samples, words_taken, strobes, resets_checked, $realtime / 1000.0);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000.0;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
