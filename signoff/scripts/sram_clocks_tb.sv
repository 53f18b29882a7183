// ============================================================================
// sram_clocks_tb.sv    SRAM port clock edges and accesses over a run
// ============================================================================

`timescale 1ns/1ps

module sram_clocks_tb;

  localparam int MACROS = 10;
  localparam int PORTS  = 2 * MACROS;

  // The self-checking bench runs unchanged, with its own plusargs
  aosta_tle_tb bench ();

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Port index is 2 x macro + port. Port 1 is read only, so its write
  // enable is tied high here.
  wire [PORTS-1:0] port_clock;
  wire [PORTS-1:0] port_select_n;
  wire [PORTS-1:0] port_write_n;

  assign port_write_n[1]  = 1'b1;
  assign port_write_n[3]  = 1'b1;
  assign port_write_n[5]  = 1'b1;
  assign port_write_n[7]  = 1'b1;
  assign port_write_n[9]  = 1'b1;
  assign port_write_n[11] = 1'b1;
  assign port_write_n[13] = 1'b1;
  assign port_write_n[15] = 1'b1;
  assign port_write_n[17] = 1'b1;
  assign port_write_n[19] = 1'b1;

`ifdef NETLIST
  assign port_clock[0]     = bench.dut.\u_buffer.u_bank0.u_macro .clk0;
  assign port_select_n[0]  = bench.dut.\u_buffer.u_bank0.u_macro .csb0;
  assign port_write_n[0]   = bench.dut.\u_buffer.u_bank0.u_macro .web0;
  assign port_clock[1]     = bench.dut.\u_buffer.u_bank0.u_macro .clk1;
  assign port_select_n[1]  = bench.dut.\u_buffer.u_bank0.u_macro .csb1;

  assign port_clock[2]     = bench.dut.\u_buffer.u_bank1.u_macro .clk0;
  assign port_select_n[2]  = bench.dut.\u_buffer.u_bank1.u_macro .csb0;
  assign port_write_n[2]   = bench.dut.\u_buffer.u_bank1.u_macro .web0;
  assign port_clock[3]     = bench.dut.\u_buffer.u_bank1.u_macro .clk1;
  assign port_select_n[3]  = bench.dut.\u_buffer.u_bank1.u_macro .csb1;

  assign port_clock[4]     = bench.dut.\u_buffer.u_bank2.u_macro .clk0;
  assign port_select_n[4]  = bench.dut.\u_buffer.u_bank2.u_macro .csb0;
  assign port_write_n[4]   = bench.dut.\u_buffer.u_bank2.u_macro .web0;
  assign port_clock[5]     = bench.dut.\u_buffer.u_bank2.u_macro .clk1;
  assign port_select_n[5]  = bench.dut.\u_buffer.u_bank2.u_macro .csb1;

  assign port_clock[6]     = bench.dut.\u_buffer.u_bank3.u_macro .clk0;
  assign port_select_n[6]  = bench.dut.\u_buffer.u_bank3.u_macro .csb0;
  assign port_write_n[6]   = bench.dut.\u_buffer.u_bank3.u_macro .web0;
  assign port_clock[7]     = bench.dut.\u_buffer.u_bank3.u_macro .clk1;
  assign port_select_n[7]  = bench.dut.\u_buffer.u_bank3.u_macro .csb1;

  assign port_clock[8]     = bench.dut.\u_calibration.u_table.u_macro .clk0;
  assign port_select_n[8]  = bench.dut.\u_calibration.u_table.u_macro .csb0;
  assign port_write_n[8]   = bench.dut.\u_calibration.u_table.u_macro .web0;
  assign port_clock[9]     = bench.dut.\u_calibration.u_table.u_macro .clk1;
  assign port_select_n[9]  = bench.dut.\u_calibration.u_table.u_macro .csb1;

  assign port_clock[10]    = bench.dut.\u_beam.u_steering.u_macro .clk0;
  assign port_select_n[10] = bench.dut.\u_beam.u_steering.u_macro .csb0;
  assign port_write_n[10]  = bench.dut.\u_beam.u_steering.u_macro .web0;
  assign port_clock[11]    = bench.dut.\u_beam.u_steering.u_macro .clk1;
  assign port_select_n[11] = bench.dut.\u_beam.u_steering.u_macro .csb1;

  assign port_clock[12]    = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .clk0;
  assign port_select_n[12] = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb0;
  assign port_write_n[12]  = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .web0;
  assign port_clock[13]    = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .clk1;
  assign port_select_n[13] = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb1;

  assign port_clock[14]    = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .clk0;
  assign port_select_n[14] = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb0;
  assign port_write_n[14]  = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .web0;
  assign port_clock[15]    = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .clk1;
  assign port_select_n[15] = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb1;

  assign port_clock[16]    = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .clk0;
  assign port_select_n[16] = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb0;
  assign port_write_n[16]  = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .web0;
  assign port_clock[17]    = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .clk1;
  assign port_select_n[17] = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb1;

  assign port_clock[18]    = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .clk0;
  assign port_select_n[18] = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb0;
  assign port_write_n[18]  = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .web0;
  assign port_clock[19]    = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .clk1;
  assign port_select_n[19] = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb1;
`else
  assign port_clock[0]     = bench.dut.u_buffer.u_bank0.u_macro.clk0;
  assign port_select_n[0]  = bench.dut.u_buffer.u_bank0.u_macro.csb0;
  assign port_write_n[0]   = bench.dut.u_buffer.u_bank0.u_macro.web0;
  assign port_clock[1]     = bench.dut.u_buffer.u_bank0.u_macro.clk1;
  assign port_select_n[1]  = bench.dut.u_buffer.u_bank0.u_macro.csb1;

  assign port_clock[2]     = bench.dut.u_buffer.u_bank1.u_macro.clk0;
  assign port_select_n[2]  = bench.dut.u_buffer.u_bank1.u_macro.csb0;
  assign port_write_n[2]   = bench.dut.u_buffer.u_bank1.u_macro.web0;
  assign port_clock[3]     = bench.dut.u_buffer.u_bank1.u_macro.clk1;
  assign port_select_n[3]  = bench.dut.u_buffer.u_bank1.u_macro.csb1;

  assign port_clock[4]     = bench.dut.u_buffer.u_bank2.u_macro.clk0;
  assign port_select_n[4]  = bench.dut.u_buffer.u_bank2.u_macro.csb0;
  assign port_write_n[4]   = bench.dut.u_buffer.u_bank2.u_macro.web0;
  assign port_clock[5]     = bench.dut.u_buffer.u_bank2.u_macro.clk1;
  assign port_select_n[5]  = bench.dut.u_buffer.u_bank2.u_macro.csb1;

  assign port_clock[6]     = bench.dut.u_buffer.u_bank3.u_macro.clk0;
  assign port_select_n[6]  = bench.dut.u_buffer.u_bank3.u_macro.csb0;
  assign port_write_n[6]   = bench.dut.u_buffer.u_bank3.u_macro.web0;
  assign port_clock[7]     = bench.dut.u_buffer.u_bank3.u_macro.clk1;
  assign port_select_n[7]  = bench.dut.u_buffer.u_bank3.u_macro.csb1;

  assign port_clock[8]     = bench.dut.u_calibration.u_table.u_macro.clk0;
  assign port_select_n[8]  = bench.dut.u_calibration.u_table.u_macro.csb0;
  assign port_write_n[8]   = bench.dut.u_calibration.u_table.u_macro.web0;
  assign port_clock[9]     = bench.dut.u_calibration.u_table.u_macro.clk1;
  assign port_select_n[9]  = bench.dut.u_calibration.u_table.u_macro.csb1;

  assign port_clock[10]    = bench.dut.u_beam.u_steering.u_macro.clk0;
  assign port_select_n[10] = bench.dut.u_beam.u_steering.u_macro.csb0;
  assign port_write_n[10]  = bench.dut.u_beam.u_steering.u_macro.web0;
  assign port_clock[11]    = bench.dut.u_beam.u_steering.u_macro.clk1;
  assign port_select_n[11] = bench.dut.u_beam.u_steering.u_macro.csb1;

  assign port_clock[12]    = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.clk0;
  assign port_select_n[12] = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb0;
  assign port_write_n[12]  = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.web0;
  assign port_clock[13]    = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.clk1;
  assign port_select_n[13] = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb1;

  assign port_clock[14]    = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.clk0;
  assign port_select_n[14] = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb0;
  assign port_write_n[14]  = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.web0;
  assign port_clock[15]    = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.clk1;
  assign port_select_n[15] = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb1;

  assign port_clock[16]    = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.clk0;
  assign port_select_n[16] = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb0;
  assign port_write_n[16]  = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.web0;
  assign port_clock[17]    = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.clk1;
  assign port_select_n[17] = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb1;

  assign port_clock[18]    = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.clk0;
  assign port_select_n[18] = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb0;
  assign port_write_n[18]  = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.web0;
  assign port_clock[19]    = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.clk1;
  assign port_select_n[19] = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb1;
`endif

  function automatic string macro_name(int macro);
    case (macro)
      0:       return "u_buffer.u_bank0";
      1:       return "u_buffer.u_bank1";
      2:       return "u_buffer.u_bank2";
      3:       return "u_buffer.u_bank3";
      4:       return "u_calibration.u_table";
      5:       return "u_beam.u_steering";
      6:       return "u_tracker.g_bank[0].u_sram";
      7:       return "u_tracker.g_bank[1].u_sram";
      8:       return "u_tracker.g_bank[2].u_sram";
      default: return "u_tracker.g_bank[3].u_sram";
    endcase
  endfunction

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  longint edges    [PORTS];
  longint accesses [PORTS];
  longint writes   [PORTS];
  longint idle     [PORTS];
  longint unknown  [PORTS];
  longint selected [PORTS];
  longint starts   [PORTS];

  // In the netlist the select and write enable come from kit flop models,
  // which can update in the same time step as the macro's clock edge but
  // ahead of it. Each input is therefore read as it stood before the time
  // step of the edge began.
  for (genvar port = 0; port < PORTS; port++) begin : g_count
    logic    select_prior  = 1'bx;
    logic    select_latest = 1'bx;
    realtime select_time   = -1.0;
    logic    write_prior   = 1'bx;
    logic    write_latest  = 1'bx;
    realtime write_time    = -1.0;
    bit      access_before = 1'b0;

    always @(port_select_n[port]) begin
      if (select_time != $realtime) begin
        select_prior = select_latest;
        select_time  = $realtime;
      end
      select_latest = port_select_n[port];
    end

    always @(port_write_n[port]) begin
      if (write_time != $realtime) begin
        write_prior = write_latest;
        write_time  = $realtime;
      end
      write_latest = port_write_n[port];
    end

    always @(posedge port_clock[port]) begin
      logic select_n;
      logic write_n;

      select_n = select_time == $realtime ? select_prior : port_select_n[port];
      write_n  = write_time == $realtime ? write_prior : port_write_n[port];
      if (port_clock[port] === 1'b1) begin
        edges[port]++;
        if (select_n === 1'b0) begin
          accesses[port]++;
          if (write_n === 1'b0) writes[port]++;
          if (!access_before) starts[port]++;
        end
        else if (select_n === 1'b1) idle[port]++;
        else unknown[port]++;
        access_before = select_n === 1'b0;
      end
    end

    // Selects seen on clk_smp, so that a port whose clock never comes is
    // still seen to be asked for
    always @(posedge bench.clk_smp) begin
      logic select_n;

      select_n = select_time == $realtime ? select_prior : port_select_n[port];
      if (select_n === 1'b0) selected[port]++;
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  // The bench finishes the run itself, so the counts follow its verdict
  final begin
    for (int port = 0; port < PORTS; port++)
      $display("sram port %s %0d edges %0d accesses %0d writes %0d idle %0d unknown %0d selected %0d starts %0d",
               macro_name(port / 2), port % 2, edges[port], accesses[port], writes[port],
               idle[port], unknown[port], selected[port], starts[port]);
    $display("sram ports counted %0d", PORTS);
  end

endmodule
