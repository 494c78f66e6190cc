// Reset X check of pgc_group

`timescale 1ns/10ps

// run_xcheck.sh sets the period from the level's SDC, so that each grade runs at its own.
module xcheck_group_tb #(parameter real PAT_PERIOD_NS);

  localparam real RESET_NS = 80.0;
  localparam int PRE_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  reg pat_clk = 1'b0;
  reg pat_rst_n;

  // Functional mode, every input at a known value
  reg        vec_start = 1'b0;
  reg [53:0] vec_data = '0;
  reg        ctl_run = 1'b0;
  reg        ctl_clear = 1'b0;
  reg        cfg_req = 1'b0;
  reg        cfg_write = 1'b0;
  reg [12:0] cfg_addr = '0;
  reg [31:0] cfg_wdata = '0;
  reg [63:0] skt_compare = '0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [3:0]  scan_in = '0;

  wire        cfg_ack;
  wire        cfg_error;
  wire [31:0] cfg_rdata;
  wire        evt_strobe;
  wire [7:0]  evt_fail;
  wire        evt_ready;
  wire        evt_error;
  wire [31:0] skt_drive;
  wire [31:0] skt_drive_en;
  wire [3:0]  scan_out;

  pgc_group dut (
    .pat_clk      (pat_clk),
    .pat_rst_n    (pat_rst_n),
    .vec_start    (vec_start),
    .vec_data     (vec_data),
    .ctl_run      (ctl_run),
    .ctl_clear    (ctl_clear),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .evt_strobe   (evt_strobe),
    .evt_fail     (evt_fail),
    .evt_ready    (evt_ready),
    .evt_error    (evt_error),
    .skt_drive    (skt_drive),
    .skt_drive_en (skt_drive_en),
    .skt_compare  (skt_compare),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PAT_PERIOD_NS / 2.0) pat_clk = ~pat_clk;

  // Checked outputs
  // cfg_rdata is left out because "Interface and registers" gives it a value only
  // in the acknowledge cycle of a read. scan_out is left out because its functional
  // value is not specified, and in the stitched netlist it shows the last
  // flip-flop of a chain, which can be a register without a reset.
  localparam int OUTPUTS = 8;
  string   name     [OUTPUTS];
  int      width    [OUTPUTS];
  int      samples  [OUTPUTS];
  int      unknown  [OUTPUTS];
  realtime first_at [OUTPUTS];
  reg [31:0] first_value [OUTPUTS];

  function automatic reg [31:0] output_value(input int index);
    case (index)
      0: output_value = {31'b0, cfg_ack};
      1: output_value = {31'b0, cfg_error};
      2: output_value = {31'b0, evt_strobe};
      3: output_value = {24'b0, evt_fail};
      4: output_value = {31'b0, evt_ready};
      5: output_value = {31'b0, evt_error};
      6: output_value = skt_drive;
      default: output_value = skt_drive_en;
    endcase
  endfunction

  initial begin
    name[0] = "cfg_ack";      width[0] = 1;
    name[1] = "cfg_error";    width[1] = 1;
    name[2] = "evt_strobe";   width[2] = 1;
    name[3] = "evt_fail";     width[3] = 8;
    name[4] = "evt_ready";    width[4] = 1;
    name[5] = "evt_error";    width[5] = 1;
    name[6] = "skt_drive";    width[6] = 32;
    name[7] = "skt_drive_en"; width[7] = 32;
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

  // Sample every checked output at a falling edge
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

  int failed = 0;
  int total_bits = 0;
  int start_unknown;

  initial begin
    $display("xcheck: pgc_group, pat_clk %0.1f ns, pat_rst_n low for %0.0f ns", PAT_PERIOD_NS, RESET_NS);
    for (int i = 0; i < OUTPUTS; i++) begin
      total_bits += width[i];
    end

    // Run the clock before the reset, so the flip-flops show their start state
    pat_rst_n = 1'b1;
    repeat (PRE_RESET_CYCLES) @(negedge pat_clk);
    start_unknown = unknown_bits();
    $display("xcheck: before the reset, %0d of %0d checked bits are X or Z", start_unknown, total_bits);
    if (start_unknown == 0) begin
      $display("xcheck: no checked bit starts unknown, so the four-state start is not in effect");
      failed++;
    end

    // Hold the reset for the minimum length
    #(PAT_PERIOD_NS / 4.0);
    pat_rst_n = 1'b0;
    $display("xcheck: pat_rst_n low at %0.2f ns", $realtime);
    #(RESET_NS);
    pat_rst_n = 1'b1;
    $display("xcheck: pat_rst_n high at %0.2f ns", $realtime);

    // Check from the third edge after the release, as at the top
    repeat (3) @(posedge pat_clk);
    $display("xcheck: checking from %0.2f ns for %0d pat_clk cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(negedge pat_clk);
      sample_outputs();
    end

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
    $display("xcheck: not judged: cfg_rdata %b, scan_out %b", cfg_rdata, scan_out);
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
