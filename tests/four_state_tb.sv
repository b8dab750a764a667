// Four-state netlist simulation: outputs known after reset
`timescale 1ns/1ps

module four_state_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic        enq_ready;
  logic [71:0] enq_data = '0;
  logic        rpt_valid = 1'b0;
  logic        rpt_ready;
  logic [79:0] rpt_data = '0;
  logic        egr_valid;
  logic [71:0] egr_data;
  logic        free_valid;
  logic [23:0] free_ptr;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic [15:0] scan_out;

  wishram dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_credit    (1'b0),
    .egr_done      (1'b0),
    .egr_done_bearer(6'd0),
    .free_valid    (free_valid),
    .free_ready    (1'b1),
    .free_ptr      (free_ptr),
    .ring_in       (8'd0),
    .ring_in_valid (1'b0),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ring_clk is offset so that its edges never meet those of clk
  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  real reset_ns = 20.0;
  int  idle_cycles = 256;
  int  errors = 0;
  bit  core_checked = 1'b0;
  bit  ring_checked = 1'b0;
  int  egr_words = 0;
  int  free_words = 0;

  task automatic check(string name, logic [79:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("%t: %s is %0h", $realtime, name, value);
      end
    end
  endtask

  // Waits at rising edges, where a handshake is sampled
  task automatic wait_high(input string name, input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      if (name == "enq_ready" && enq_ready === 1'b1) return;
      if (name == "rpt_ready" && rpt_ready === 1'b1) return;
      if (name == "egr_valid" && egr_valid === 1'b1) return;
      if (name == "free_valid" && free_valid === 1'b1) return;
    end
    errors++;
    $display("%t: %s not high within %0d cycles", $realtime, name, limit);
  endtask

  // Reset from time zero, every flop and memory word unknown
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("resets low for %.1f ns from time 0, then %0d idle cycles", reset_ns, idle_cycles);
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      begin
        repeat (4) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (idle_cycles) @(negedge clk);

    // One descriptor (bearer 3, SN 100, pointer 0xabcde) and then its delivery
    enq_data = {2'b00, 6'd3, 2'b00, 14'd64, 24'habcde, 24'd100};
    enq_valid = 1'b1;
    wait_high("enq_ready", 16);
    @(negedge clk);
    enq_valid = 1'b0;
    wait_high("egr_valid", 64);

    rpt_data = {1'b0, 1'b0, 24'd0, 24'd0, 24'd100, 6'd3};
    @(negedge clk);
    rpt_valid = 1'b1;
    wait_high("rpt_ready", 16);
    @(negedge clk);
    rpt_valid = 1'b0;
    wait_high("free_valid", 256);
    repeat (16) @(negedge clk);

    $display("egr_data checked in %0d cycles, free_ptr in %0d", egr_words, free_words);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $fatal(1);
  end

  // Control outputs always, data outputs while their valid is high. scan_out is
  // left out: in the layout it carries each chain's last flop, which has no
  // reset, so it is defined only in shift mode.
  always @(negedge clk) begin
    if (core_checked) begin
      check("enq_ready", 80'(enq_ready));
      check("rpt_ready", 80'(rpt_ready));
      check("egr_valid", 80'(egr_valid));
      check("free_valid", 80'(free_valid));
      if (egr_valid === 1'b1) begin
        check("egr_data", 80'(egr_data));
        egr_words++;
      end
      if (free_valid === 1'b1) begin
        check("free_ptr", 80'(free_ptr));
        free_words++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      check("ring_out_valid", 80'(ring_out_valid));
      check("ring_out", 80'(ring_out));
    end
  end

endmodule
