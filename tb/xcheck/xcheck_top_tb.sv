// Reset X check of pgc_top

`timescale 1ns/10ps

// run_xcheck.sh sets the period from the level's SDC, so that each grade runs at its own.
module xcheck_top_tb #(parameter real PAT_PERIOD_NS);

  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_PHASE_NS = 3.1;
  localparam real RESET_NS = 80.0;
  localparam int PRE_RESET_CYCLES = 3;
  localparam int CHECK_CYCLES = 100;

  reg pat_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg pat_rst_n;
  reg fab_rst_n;

  // Functional mode, every input at a known value, the bus idle
  reg        ahb_hsel = 1'b0;
  reg [19:0] ahb_haddr = '0;
  reg [1:0]  ahb_htrans = 2'b00;
  reg        ahb_hwrite = 1'b0;
  reg [2:0]  ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = '0;
  reg        ahb_hready = 1'b1;
  reg        run_start = 1'b0;
  reg        run_stop = 1'b0;
  reg        run_resume = 1'b0;
  reg [63:0] skt0_compare = '0;
  reg [63:0] skt1_compare = '0;
  reg [63:0] skt2_compare = '0;
  reg [63:0] skt3_compare = '0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [19:0] scan_in = '0;

  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        sts_busy;
  wire        sts_done;
  wire        sts_fail;
  wire        sts_paused;
  wire        sts_error;
  wire        sts_irq;
  wire [31:0] skt0_drive;
  wire [31:0] skt0_drive_en;
  wire [31:0] skt1_drive;
  wire [31:0] skt1_drive_en;
  wire [31:0] skt2_drive;
  wire [31:0] skt2_drive_en;
  wire [31:0] skt3_drive;
  wire [31:0] skt3_drive_en;
  wire        ts_ana_p;
  wire        ts_ana_n;
  wire [19:0] scan_out;

  pgc_top dut (
    .pat_clk       (pat_clk),
    .pat_rst_n     (pat_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .run_start     (run_start),
    .run_stop      (run_stop),
    .run_resume    (run_resume),
    .sts_busy      (sts_busy),
    .sts_done      (sts_done),
    .sts_fail      (sts_fail),
    .sts_paused    (sts_paused),
    .sts_error     (sts_error),
    .sts_irq       (sts_irq),
    .skt0_drive    (skt0_drive),
    .skt0_drive_en (skt0_drive_en),
    .skt0_compare  (skt0_compare),
    .skt1_drive    (skt1_drive),
    .skt1_drive_en (skt1_drive_en),
    .skt1_compare  (skt1_compare),
    .skt2_drive    (skt2_drive),
    .skt2_drive_en (skt2_drive_en),
    .skt2_compare  (skt2_compare),
    .skt3_drive    (skt3_drive),
    .skt3_drive_en (skt3_drive_en),
    .skt3_compare  (skt3_compare),
    .ts_ana_p      (ts_ana_p),
    .ts_ana_n      (ts_ana_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // The fabric clock is offset so that no edge of the two clocks coincides.
  always #(PAT_PERIOD_NS / 2.0) pat_clk = ~pat_clk;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // Checked outputs
  // ahb_hrdata is left out because "Interface and registers" gives it a value only
  // in fabric reset and in the data phase of an OKAY read. scan_out is left out
  // because its functional value is not specified, and in the stitched netlist it
  // shows the last flip-flop of a chain, which can be a register without a reset.
  localparam int OUTPUTS = 16;
  string     name        [OUTPUTS];
  int        width       [OUTPUTS];
  int        samples     [OUTPUTS];
  int        unknown     [OUTPUTS];
  realtime   first_at    [OUTPUTS];
  reg [31:0] first_value [OUTPUTS];

  function automatic reg [31:0] output_value(input int index);
    case (index)
      0:  output_value = {31'b0, ahb_hreadyout};
      1:  output_value = {31'b0, ahb_hresp};
      2:  output_value = {31'b0, sts_busy};
      3:  output_value = {31'b0, sts_done};
      4:  output_value = {31'b0, sts_fail};
      5:  output_value = {31'b0, sts_paused};
      6:  output_value = {31'b0, sts_error};
      7:  output_value = {31'b0, sts_irq};
      8:  output_value = skt0_drive;
      9:  output_value = skt0_drive_en;
      10: output_value = skt1_drive;
      11: output_value = skt1_drive_en;
      12: output_value = skt2_drive;
      13: output_value = skt2_drive_en;
      14: output_value = skt3_drive;
      default: output_value = skt3_drive_en;
    endcase
  endfunction

  initial begin
    name[0]  = "ahb_hreadyout"; width[0]  = 1;
    name[1]  = "ahb_hresp";     width[1]  = 1;
    name[2]  = "sts_busy";      width[2]  = 1;
    name[3]  = "sts_done";      width[3]  = 1;
    name[4]  = "sts_fail";      width[4]  = 1;
    name[5]  = "sts_paused";    width[5]  = 1;
    name[6]  = "sts_error";     width[6]  = 1;
    name[7]  = "sts_irq";       width[7]  = 1;
    name[8]  = "skt0_drive";    width[8]  = 32;
    name[9]  = "skt0_drive_en"; width[9]  = 32;
    name[10] = "skt1_drive";    width[10] = 32;
    name[11] = "skt1_drive_en"; width[11] = 32;
    name[12] = "skt2_drive";    width[12] = 32;
    name[13] = "skt2_drive_en"; width[13] = 32;
    name[14] = "skt3_drive";    width[14] = 32;
    name[15] = "skt3_drive_en"; width[15] = 32;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
  end

  function automatic string bits(input reg [31:0] value, input int count);
    bits = "";
    for (int b = count - 1; b >= 0; b--) begin
      bits = {bits, $sformatf("%b", value[b])};
    end
  endfunction

  // Count the unknown bits of the checked outputs
  function automatic int unknown_bits;
    reg [31:0] value;
    unknown_bits = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = output_value(i);
      for (int b = 0; b < width[i]; b++) begin
        if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
          unknown_bits++;
        end
      end
    end
  endfunction

  // Sample every checked output at the falling edges of both clocks
  reg checking = 1'b0;

  task automatic sample_outputs;
    reg [31:0] value;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = output_value(i);
      samples[i]++;
      if ((^value) === 1'bx) begin
        if (unknown[i] == 0) begin
          first_at[i] = $realtime;
          first_value[i] = value;
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge pat_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  int failed = 0;
  int total_bits = 0;
  int start_unknown;

  initial begin
    $display("xcheck: pgc_top, pat_clk %0.1f ns, fab_clk %0.1f ns, both resets low for %0.0f ns",
             PAT_PERIOD_NS, FAB_PERIOD_NS, RESET_NS);
    for (int i = 0; i < OUTPUTS; i++) begin
      total_bits += width[i];
    end

    // Run the clocks before the reset, so the flip-flops show their start state
    pat_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (PRE_RESET_CYCLES) @(negedge fab_clk);
    start_unknown = unknown_bits();
    $display("xcheck: before the reset, %0d of %0d checked bits are X or Z", start_unknown, total_bits);
    if (start_unknown == 0) begin
      $display("xcheck: no checked bit starts unknown, so the four-state start is not in effect");
      failed++;
    end

    // Hold both resets for the minimum length
    #(FAB_PERIOD_NS / 4.0);
    pat_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    $display("xcheck: resets low at %0.2f ns", $realtime);
    #(RESET_NS);
    pat_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("xcheck: resets high at %0.2f ns", $realtime);

    // Skip the two edges of each domain's reset synchronizer, then check
    repeat (3) @(posedge fab_clk);
    $display("xcheck: checking from %0.2f ns for %0d fab_clk cycles, at the falling edges of both clocks",
             $realtime, CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge fab_clk);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("xcheck: %-14s width %2d  %4d samples  0 or 1 throughout, last %s", name[i], width[i],
                 samples[i], bits(output_value(i), width[i]));
      end else begin
        failed++;
        $display("xcheck: %-14s width %2d  %4d samples  X or Z in %0d, first at %0.2f ns, value %s", name[i],
                 width[i], samples[i], unknown[i], first_at[i], bits(first_value[i], width[i]));
      end
    end
    $display("xcheck: not judged: ahb_hrdata %b, scan_out %b", ahb_hrdata, scan_out);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
