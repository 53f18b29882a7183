// ============================================================================
// sram_clocks_tb.sv    SRAM port clock edges and accesses over a run
// ============================================================================

`timescale 1ns/1ps

module sram_clocks_tb;

  localparam int MACROS = 10;
  localparam int PORTS  = 2 * MACROS;

  // Event kinds, as named in the log
  localparam int STRAY        = 0;
  localparam int HELD_WRITE   = 1;
  localparam int READ         = 2;
  localparam int UNSURE_WRITE = 3;
  localparam int KINDS        = 4;

  // The self-checking bench runs unchanged, with its own plusargs
  aosta_tle_tb bench ();

  // ==========================================================================
  // Macro and gate pins
  // ==========================================================================

  // Port index is 2 x macro + port. Port 1 is read only, so its write
  // enable is tied high here. The select registers are the kit model's own
  // csb0_reg and csb1_reg, present in RTL and netlist alike. The unit's
  // reset is its rst_n in RTL, and in the netlist the reset synchronizer's
  // output, which every unit takes.
  wire [PORTS-1:0]  port_clock;
  wire [PORTS-1:0]  port_select_n;
  wire [PORTS-1:0]  port_write_n;
  wire [PORTS-1:0]  registered_select_n;
  wire [PORTS-1:0]  region_clock;
  wire [MACROS-1:0] unit_reset_n;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_read_only
    assign port_write_n[2 * macro + 1] = 1'b1;
  end

`ifdef NETLIST
  // The synchronizer's output mux keeps no name in the netlist, so it is
  // rebuilt here from its register and the test mode bypass
  wire synchronized_reset_n = bench.dut.test_mode ? bench.dut.rst_smp_n
                                                  : bench.dut.\u_clocks.u_reset_smp.stage2 ;

  assign port_clock[0]          = bench.dut.\u_buffer.u_bank0.u_macro .clk0;
  assign port_select_n[0]       = bench.dut.\u_buffer.u_bank0.u_macro .csb0;
  assign port_write_n[0]        = bench.dut.\u_buffer.u_bank0.u_macro .web0;
  assign registered_select_n[0] = bench.dut.\u_buffer.u_bank0.u_macro .csb0_reg;
  assign region_clock[0]        = bench.dut.\u_buffer.u_bank0.u_gate0.u_nand .A;
  assign port_clock[1]          = bench.dut.\u_buffer.u_bank0.u_macro .clk1;
  assign port_select_n[1]       = bench.dut.\u_buffer.u_bank0.u_macro .csb1;
  assign registered_select_n[1] = bench.dut.\u_buffer.u_bank0.u_macro .csb1_reg;
  assign region_clock[1]        = bench.dut.\u_buffer.u_bank0.u_gate1.u_nand .A;
  assign unit_reset_n[0]        = synchronized_reset_n;

  assign port_clock[2]          = bench.dut.\u_buffer.u_bank1.u_macro .clk0;
  assign port_select_n[2]       = bench.dut.\u_buffer.u_bank1.u_macro .csb0;
  assign port_write_n[2]        = bench.dut.\u_buffer.u_bank1.u_macro .web0;
  assign registered_select_n[2] = bench.dut.\u_buffer.u_bank1.u_macro .csb0_reg;
  assign region_clock[2]        = bench.dut.\u_buffer.u_bank1.u_gate0.u_nand .A;
  assign port_clock[3]          = bench.dut.\u_buffer.u_bank1.u_macro .clk1;
  assign port_select_n[3]       = bench.dut.\u_buffer.u_bank1.u_macro .csb1;
  assign registered_select_n[3] = bench.dut.\u_buffer.u_bank1.u_macro .csb1_reg;
  assign region_clock[3]        = bench.dut.\u_buffer.u_bank1.u_gate1.u_nand .A;
  assign unit_reset_n[1]        = synchronized_reset_n;

  assign port_clock[4]          = bench.dut.\u_buffer.u_bank2.u_macro .clk0;
  assign port_select_n[4]       = bench.dut.\u_buffer.u_bank2.u_macro .csb0;
  assign port_write_n[4]        = bench.dut.\u_buffer.u_bank2.u_macro .web0;
  assign registered_select_n[4] = bench.dut.\u_buffer.u_bank2.u_macro .csb0_reg;
  assign region_clock[4]        = bench.dut.\u_buffer.u_bank2.u_gate0.u_nand .A;
  assign port_clock[5]          = bench.dut.\u_buffer.u_bank2.u_macro .clk1;
  assign port_select_n[5]       = bench.dut.\u_buffer.u_bank2.u_macro .csb1;
  assign registered_select_n[5] = bench.dut.\u_buffer.u_bank2.u_macro .csb1_reg;
  assign region_clock[5]        = bench.dut.\u_buffer.u_bank2.u_gate1.u_nand .A;
  assign unit_reset_n[2]        = synchronized_reset_n;

  assign port_clock[6]          = bench.dut.\u_buffer.u_bank3.u_macro .clk0;
  assign port_select_n[6]       = bench.dut.\u_buffer.u_bank3.u_macro .csb0;
  assign port_write_n[6]        = bench.dut.\u_buffer.u_bank3.u_macro .web0;
  assign registered_select_n[6] = bench.dut.\u_buffer.u_bank3.u_macro .csb0_reg;
  assign region_clock[6]        = bench.dut.\u_buffer.u_bank3.u_gate0.u_nand .A;
  assign port_clock[7]          = bench.dut.\u_buffer.u_bank3.u_macro .clk1;
  assign port_select_n[7]       = bench.dut.\u_buffer.u_bank3.u_macro .csb1;
  assign registered_select_n[7] = bench.dut.\u_buffer.u_bank3.u_macro .csb1_reg;
  assign region_clock[7]        = bench.dut.\u_buffer.u_bank3.u_gate1.u_nand .A;
  assign unit_reset_n[3]        = synchronized_reset_n;

  assign port_clock[8]          = bench.dut.\u_calibration.u_table.u_macro .clk0;
  assign port_select_n[8]       = bench.dut.\u_calibration.u_table.u_macro .csb0;
  assign port_write_n[8]        = bench.dut.\u_calibration.u_table.u_macro .web0;
  assign registered_select_n[8] = bench.dut.\u_calibration.u_table.u_macro .csb0_reg;
  assign region_clock[8]        = bench.dut.\u_calibration.u_table.u_gate0.u_nand .A;
  assign port_clock[9]          = bench.dut.\u_calibration.u_table.u_macro .clk1;
  assign port_select_n[9]       = bench.dut.\u_calibration.u_table.u_macro .csb1;
  assign registered_select_n[9] = bench.dut.\u_calibration.u_table.u_macro .csb1_reg;
  assign region_clock[9]        = bench.dut.\u_calibration.u_table.u_gate1.u_nand .A;
  assign unit_reset_n[4]        = synchronized_reset_n;

  assign port_clock[10]          = bench.dut.\u_beam.u_steering.u_macro .clk0;
  assign port_select_n[10]       = bench.dut.\u_beam.u_steering.u_macro .csb0;
  assign port_write_n[10]        = bench.dut.\u_beam.u_steering.u_macro .web0;
  assign registered_select_n[10] = bench.dut.\u_beam.u_steering.u_macro .csb0_reg;
  assign region_clock[10]        = bench.dut.\u_beam.u_steering.u_gate0.u_nand .A;
  assign port_clock[11]          = bench.dut.\u_beam.u_steering.u_macro .clk1;
  assign port_select_n[11]       = bench.dut.\u_beam.u_steering.u_macro .csb1;
  assign registered_select_n[11] = bench.dut.\u_beam.u_steering.u_macro .csb1_reg;
  assign region_clock[11]        = bench.dut.\u_beam.u_steering.u_gate1.u_nand .A;
  assign unit_reset_n[5]         = synchronized_reset_n;

  assign port_clock[12]          = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .clk0;
  assign port_select_n[12]       = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb0;
  assign port_write_n[12]        = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .web0;
  assign registered_select_n[12] = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb0_reg;
  assign region_clock[12]        = bench.dut.\u_tracker.g_bank[0].u_sram.u_gate0.u_nand .A;
  assign port_clock[13]          = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .clk1;
  assign port_select_n[13]       = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb1;
  assign registered_select_n[13] = bench.dut.\u_tracker.g_bank[0].u_sram.u_macro .csb1_reg;
  assign region_clock[13]        = bench.dut.\u_tracker.g_bank[0].u_sram.u_gate1.u_nand .A;
  assign unit_reset_n[6]         = synchronized_reset_n;

  assign port_clock[14]          = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .clk0;
  assign port_select_n[14]       = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb0;
  assign port_write_n[14]        = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .web0;
  assign registered_select_n[14] = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb0_reg;
  assign region_clock[14]        = bench.dut.\u_tracker.g_bank[1].u_sram.u_gate0.u_nand .A;
  assign port_clock[15]          = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .clk1;
  assign port_select_n[15]       = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb1;
  assign registered_select_n[15] = bench.dut.\u_tracker.g_bank[1].u_sram.u_macro .csb1_reg;
  assign region_clock[15]        = bench.dut.\u_tracker.g_bank[1].u_sram.u_gate1.u_nand .A;
  assign unit_reset_n[7]         = synchronized_reset_n;

  assign port_clock[16]          = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .clk0;
  assign port_select_n[16]       = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb0;
  assign port_write_n[16]        = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .web0;
  assign registered_select_n[16] = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb0_reg;
  assign region_clock[16]        = bench.dut.\u_tracker.g_bank[2].u_sram.u_gate0.u_nand .A;
  assign port_clock[17]          = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .clk1;
  assign port_select_n[17]       = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb1;
  assign registered_select_n[17] = bench.dut.\u_tracker.g_bank[2].u_sram.u_macro .csb1_reg;
  assign region_clock[17]        = bench.dut.\u_tracker.g_bank[2].u_sram.u_gate1.u_nand .A;
  assign unit_reset_n[8]         = synchronized_reset_n;

  assign port_clock[18]          = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .clk0;
  assign port_select_n[18]       = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb0;
  assign port_write_n[18]        = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .web0;
  assign registered_select_n[18] = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb0_reg;
  assign region_clock[18]        = bench.dut.\u_tracker.g_bank[3].u_sram.u_gate0.u_nand .A;
  assign port_clock[19]          = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .clk1;
  assign port_select_n[19]       = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb1;
  assign registered_select_n[19] = bench.dut.\u_tracker.g_bank[3].u_sram.u_macro .csb1_reg;
  assign region_clock[19]        = bench.dut.\u_tracker.g_bank[3].u_sram.u_gate1.u_nand .A;
  assign unit_reset_n[9]         = synchronized_reset_n;
`else
  assign port_clock[0]          = bench.dut.u_buffer.u_bank0.u_macro.clk0;
  assign port_select_n[0]       = bench.dut.u_buffer.u_bank0.u_macro.csb0;
  assign port_write_n[0]        = bench.dut.u_buffer.u_bank0.u_macro.web0;
  assign registered_select_n[0] = bench.dut.u_buffer.u_bank0.u_macro.csb0_reg;
  assign region_clock[0]        = bench.dut.u_buffer.u_bank0.u_gate0.u_nand.A;
  assign port_clock[1]          = bench.dut.u_buffer.u_bank0.u_macro.clk1;
  assign port_select_n[1]       = bench.dut.u_buffer.u_bank0.u_macro.csb1;
  assign registered_select_n[1] = bench.dut.u_buffer.u_bank0.u_macro.csb1_reg;
  assign region_clock[1]        = bench.dut.u_buffer.u_bank0.u_gate1.u_nand.A;
  assign unit_reset_n[0]        = bench.dut.u_buffer.rst_n;

  assign port_clock[2]          = bench.dut.u_buffer.u_bank1.u_macro.clk0;
  assign port_select_n[2]       = bench.dut.u_buffer.u_bank1.u_macro.csb0;
  assign port_write_n[2]        = bench.dut.u_buffer.u_bank1.u_macro.web0;
  assign registered_select_n[2] = bench.dut.u_buffer.u_bank1.u_macro.csb0_reg;
  assign region_clock[2]        = bench.dut.u_buffer.u_bank1.u_gate0.u_nand.A;
  assign port_clock[3]          = bench.dut.u_buffer.u_bank1.u_macro.clk1;
  assign port_select_n[3]       = bench.dut.u_buffer.u_bank1.u_macro.csb1;
  assign registered_select_n[3] = bench.dut.u_buffer.u_bank1.u_macro.csb1_reg;
  assign region_clock[3]        = bench.dut.u_buffer.u_bank1.u_gate1.u_nand.A;
  assign unit_reset_n[1]        = bench.dut.u_buffer.rst_n;

  assign port_clock[4]          = bench.dut.u_buffer.u_bank2.u_macro.clk0;
  assign port_select_n[4]       = bench.dut.u_buffer.u_bank2.u_macro.csb0;
  assign port_write_n[4]        = bench.dut.u_buffer.u_bank2.u_macro.web0;
  assign registered_select_n[4] = bench.dut.u_buffer.u_bank2.u_macro.csb0_reg;
  assign region_clock[4]        = bench.dut.u_buffer.u_bank2.u_gate0.u_nand.A;
  assign port_clock[5]          = bench.dut.u_buffer.u_bank2.u_macro.clk1;
  assign port_select_n[5]       = bench.dut.u_buffer.u_bank2.u_macro.csb1;
  assign registered_select_n[5] = bench.dut.u_buffer.u_bank2.u_macro.csb1_reg;
  assign region_clock[5]        = bench.dut.u_buffer.u_bank2.u_gate1.u_nand.A;
  assign unit_reset_n[2]        = bench.dut.u_buffer.rst_n;

  assign port_clock[6]          = bench.dut.u_buffer.u_bank3.u_macro.clk0;
  assign port_select_n[6]       = bench.dut.u_buffer.u_bank3.u_macro.csb0;
  assign port_write_n[6]        = bench.dut.u_buffer.u_bank3.u_macro.web0;
  assign registered_select_n[6] = bench.dut.u_buffer.u_bank3.u_macro.csb0_reg;
  assign region_clock[6]        = bench.dut.u_buffer.u_bank3.u_gate0.u_nand.A;
  assign port_clock[7]          = bench.dut.u_buffer.u_bank3.u_macro.clk1;
  assign port_select_n[7]       = bench.dut.u_buffer.u_bank3.u_macro.csb1;
  assign registered_select_n[7] = bench.dut.u_buffer.u_bank3.u_macro.csb1_reg;
  assign region_clock[7]        = bench.dut.u_buffer.u_bank3.u_gate1.u_nand.A;
  assign unit_reset_n[3]        = bench.dut.u_buffer.rst_n;

  assign port_clock[8]          = bench.dut.u_calibration.u_table.u_macro.clk0;
  assign port_select_n[8]       = bench.dut.u_calibration.u_table.u_macro.csb0;
  assign port_write_n[8]        = bench.dut.u_calibration.u_table.u_macro.web0;
  assign registered_select_n[8] = bench.dut.u_calibration.u_table.u_macro.csb0_reg;
  assign region_clock[8]        = bench.dut.u_calibration.u_table.u_gate0.u_nand.A;
  assign port_clock[9]          = bench.dut.u_calibration.u_table.u_macro.clk1;
  assign port_select_n[9]       = bench.dut.u_calibration.u_table.u_macro.csb1;
  assign registered_select_n[9] = bench.dut.u_calibration.u_table.u_macro.csb1_reg;
  assign region_clock[9]        = bench.dut.u_calibration.u_table.u_gate1.u_nand.A;
  assign unit_reset_n[4]        = bench.dut.u_calibration.rst_n;

  assign port_clock[10]          = bench.dut.u_beam.u_steering.u_macro.clk0;
  assign port_select_n[10]       = bench.dut.u_beam.u_steering.u_macro.csb0;
  assign port_write_n[10]        = bench.dut.u_beam.u_steering.u_macro.web0;
  assign registered_select_n[10] = bench.dut.u_beam.u_steering.u_macro.csb0_reg;
  assign region_clock[10]        = bench.dut.u_beam.u_steering.u_gate0.u_nand.A;
  assign port_clock[11]          = bench.dut.u_beam.u_steering.u_macro.clk1;
  assign port_select_n[11]       = bench.dut.u_beam.u_steering.u_macro.csb1;
  assign registered_select_n[11] = bench.dut.u_beam.u_steering.u_macro.csb1_reg;
  assign region_clock[11]        = bench.dut.u_beam.u_steering.u_gate1.u_nand.A;
  assign unit_reset_n[5]         = bench.dut.u_beam.rst_n;

  assign port_clock[12]          = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.clk0;
  assign port_select_n[12]       = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb0;
  assign port_write_n[12]        = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.web0;
  assign registered_select_n[12] = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb0_reg;
  assign region_clock[12]        = bench.dut.u_tracker.g_bank[0].u_sram.u_gate0.u_nand.A;
  assign port_clock[13]          = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.clk1;
  assign port_select_n[13]       = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb1;
  assign registered_select_n[13] = bench.dut.u_tracker.g_bank[0].u_sram.u_macro.csb1_reg;
  assign region_clock[13]        = bench.dut.u_tracker.g_bank[0].u_sram.u_gate1.u_nand.A;
  assign unit_reset_n[6]         = bench.dut.u_tracker.rst_n;

  assign port_clock[14]          = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.clk0;
  assign port_select_n[14]       = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb0;
  assign port_write_n[14]        = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.web0;
  assign registered_select_n[14] = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb0_reg;
  assign region_clock[14]        = bench.dut.u_tracker.g_bank[1].u_sram.u_gate0.u_nand.A;
  assign port_clock[15]          = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.clk1;
  assign port_select_n[15]       = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb1;
  assign registered_select_n[15] = bench.dut.u_tracker.g_bank[1].u_sram.u_macro.csb1_reg;
  assign region_clock[15]        = bench.dut.u_tracker.g_bank[1].u_sram.u_gate1.u_nand.A;
  assign unit_reset_n[7]         = bench.dut.u_tracker.rst_n;

  assign port_clock[16]          = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.clk0;
  assign port_select_n[16]       = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb0;
  assign port_write_n[16]        = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.web0;
  assign registered_select_n[16] = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb0_reg;
  assign region_clock[16]        = bench.dut.u_tracker.g_bank[2].u_sram.u_gate0.u_nand.A;
  assign port_clock[17]          = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.clk1;
  assign port_select_n[17]       = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb1;
  assign registered_select_n[17] = bench.dut.u_tracker.g_bank[2].u_sram.u_macro.csb1_reg;
  assign region_clock[17]        = bench.dut.u_tracker.g_bank[2].u_sram.u_gate1.u_nand.A;
  assign unit_reset_n[8]         = bench.dut.u_tracker.rst_n;

  assign port_clock[18]          = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.clk0;
  assign port_select_n[18]       = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb0;
  assign port_write_n[18]        = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.web0;
  assign registered_select_n[18] = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb0_reg;
  assign region_clock[18]        = bench.dut.u_tracker.g_bank[3].u_sram.u_gate0.u_nand.A;
  assign port_clock[19]          = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.clk1;
  assign port_select_n[19]       = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb1;
  assign registered_select_n[19] = bench.dut.u_tracker.g_bank[3].u_sram.u_macro.csb1_reg;
  assign region_clock[19]        = bench.dut.u_tracker.g_bank[3].u_sram.u_gate1.u_nand.A;
  assign unit_reset_n[9]         = bench.dut.u_tracker.rst_n;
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

  function automatic string kind_name(int kind);
    case (kind)
      STRAY:        return "stray";
      HELD_WRITE:   return "held-write";
      READ:         return "read";
      default:      return "unsure-write";
    endcase
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================

  longint  event_count [KINDS][PORTS];
  realtime event_time  [KINDS][PORTS];
  logic    event_value [KINDS][PORTS];

  task automatic note(int kind, int port, realtime at, logic value);
    if (event_count[kind][port] == 0) begin
      event_time[kind][port]  = at;
      event_value[kind][port] = value;
    end
    event_count[kind][port]++;
  endtask

  // Cycles are numbered by the rising edges of clk_smp, from 1
  realtime clock_rises [$];

  always @(posedge bench.clk_smp) clock_rises.push_back($realtime);

  function automatic longint cycle_of(realtime at);
    longint low  = 0;
    longint high = clock_rises.size();

    while (low < high) begin
      longint middle = (low + high) / 2;
      if (clock_rises[middle] <= at) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // ==========================================================================
  // Unit resets
  // ==========================================================================

  // Each release of the unit's reset is counted, so that a probe that finds
  // no reset fails the run
  longint releases [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_reset
    always @(posedge unit_reset_n[macro])
      if (unit_reset_n[macro] === 1'b1) releases[macro]++;
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  // In the netlist the selects and write enables come from kit flop models,
  // which can update in the same time step as the macro's clock edge but
  // ahead of it. Each is therefore read as it stood before the time step of
  // the edge began.
  logic    select_prior  [PORTS];
  logic    select_latest [PORTS];
  realtime select_time   [PORTS];
  logic    write_prior   [PORTS];
  logic    write_latest  [PORTS];
  realtime write_time    [PORTS];

  function automatic logic select_at_edge(int port);
    return select_time[port] == $realtime ? select_prior[port] : port_select_n[port];
  endfunction

  function automatic logic write_at_edge(int port);
    return write_time[port] == $realtime ? write_prior[port] : port_write_n[port];
  endfunction

  longint  edges    [PORTS];
  longint  accesses [PORTS];
  longint  writes   [PORTS];
  longint  shared   [PORTS];
  longint  idle     [PORTS];
  longint  unknown  [PORTS];
  longint  selected [PORTS];
  longint  starts   [PORTS];
  realtime rise_time [PORTS];

  // An edge is an access, else, on a read port, an edge at which port 0
  // writes, else a stray edge
  for (genvar port = 0; port < PORTS; port++) begin : g_count
    localparam int MACRO     = port / 2;
    localparam bit READ_PORT = port % 2;

    bit      write_due   = 1'b0;
    realtime region_rise = -1.0;
    bit      took_before = 1'b0;

    initial begin
      rise_time[port]     = -1.0;
      select_prior[port]  = 1'bx;
      select_latest[port] = 1'bx;
      select_time[port]   = -1.0;
      write_prior[port]   = 1'bx;
      write_latest[port]  = 1'bx;
      write_time[port]    = -1.0;
    end

    always @(port_select_n[port]) begin
      if (select_time[port] != $realtime) begin
        select_prior[port] = select_latest[port];
        select_time[port]  = $realtime;
      end
      select_latest[port] = port_select_n[port];
    end

    always @(port_write_n[port]) begin
      if (write_time[port] != $realtime) begin
        write_prior[port] = write_latest[port];
        write_time[port]  = $realtime;
      end
      write_latest[port] = port_write_n[port];
    end

    always @(posedge port_clock[port]) begin
      logic select_n;
      logic write_n;
      bit   other_writes;

      select_n     = select_at_edge(port);
      write_n      = write_at_edge(port);
      other_writes = READ_PORT && select_at_edge(port - READ_PORT) === 1'b0
                     && write_at_edge(port - READ_PORT) === 1'b0;
      if (port_clock[port] === 1'b1) begin
        edges[port]++;
        rise_time[port] = $realtime;
        if (select_n === 1'b0) begin
          accesses[port]++;
          if (write_n === 1'b0) writes[port]++;
          if (!READ_PORT && write_n === 1'b0) write_due = 1'b1;
          else if (!READ_PORT) note(READ, port, $realtime, write_n);
        end
        else if (other_writes) shared[port]++;
        else begin
          if (select_n === 1'b1) idle[port]++;
          else unknown[port]++;
          note(STRAY, port, $realtime, select_n);
        end
      end
    end

    // The region clock is the NAND's clock input in the port's own gate.
    // A start is a region edge that the port takes after one it did not
    // take, at which the gate's latch opens.
    always @(posedge region_clock[port])
      if (region_clock[port] === 1'b1) region_rise = $realtime;

    always @(negedge region_clock[port]) begin
      bit took;

      took = region_rise >= 0.0 && rise_time[port] == region_rise;
      if (took && !took_before) starts[port]++;
      took_before = took;
    end

    // A write at an edge that the read port did not share goes into the
    // macro while the read port's select register is still on, or unknown.
    // It is judged at the falling edge, at which the model writes.
    if (!READ_PORT) begin : g_held_write
      always @(negedge port_clock[port])
        if (write_due) begin
          write_due = 1'b0;
          if (rise_time[port + 1] != rise_time[port] && registered_select_n[port + 1] === 1'b0)
            note(HELD_WRITE, port, rise_time[port], 1'b0);
          else if (rise_time[port + 1] != rise_time[port] && registered_select_n[port + 1] !== 1'b1)
            note(UNSURE_WRITE, port, rise_time[port], registered_select_n[port + 1]);
        end
    end

    // Selects seen on clk_smp, so that a port whose clock never comes is
    // still seen to be asked for
    always @(posedge bench.clk_smp) begin
      logic select_n;

      select_n = select_at_edge(port);
      if (select_n === 1'b0) selected[port]++;
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================

  // The bench finishes the run itself, so the counts follow its verdict
  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("sram port %s %0d edges %0d accesses %0d writes %0d shared %0d idle %0d unknown %0d selected %0d starts %0d releases %0d",
               macro_name(port / 2), port % 2, edges[port], accesses[port], writes[port], shared[port],
               idle[port], unknown[port], selected[port], starts[port], releases[port / 2]);
      for (int kind = 0; kind < KINDS; kind++)
        if (event_count[kind][port] > 0)
          $display("sram event %s %0d %s count %0d time %0.3f cycle %0d value %b",
                   macro_name(port / 2), port % 2, kind_name(kind), event_count[kind][port],
                   event_time[kind][port], cycle_of(event_time[kind][port]), event_value[kind][port]);
    end
    $display("sram ports counted %0d", PORTS);
  end

endmodule
