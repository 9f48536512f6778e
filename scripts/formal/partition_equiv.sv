`ifdef PROBES
`include "probes.vh"
`else
`define PROBE_WIRES
`define PROBE_PORTS
`define PROBE_CHECK
`endif

module partition_equiv #(
  parameter TIE_WEST = 0,
  parameter TIE_EAST = 0,
  parameter OUTPUTS = 0,
  parameter LEMMA = 0
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [1:0]  scan_in,
  input  [15:0] fea_data,
  input  [15:0] feb_data,
  input         fc_resync,
  input  [31:0] cfg_window,
  input  [19:0] cfg_control,
  input         cfg_commit,
  input  [2:0]  west_in_valid,
  input  [23:0] west_in_address,
  input  [2:0]  east_in_valid,
  input  [23:0] east_in_address
);

  wire        trigger;
  wire [26:0] west_in = TIE_WEST ? 27'd0 : {west_in_valid, west_in_address};
  wire [26:0] east_in = TIE_EAST ? 27'd0 : {east_in_valid, east_in_address};

  wire [1:0]  gold_scan_out, gate_scan_out;
  wire        gold_cfg_applied, gate_cfg_applied;
  wire [2:0]  gold_west_out_valid, gate_west_out_valid;
  wire [23:0] gold_west_out_address, gate_west_out_address;
  wire [2:0]  gold_east_out_valid, gate_east_out_valid;
  wire [23:0] gold_east_out_address, gate_east_out_address;
  wire        gold_stub_strobe, gate_stub_strobe;
  wire [2:0]  gold_stub_crossing, gate_stub_crossing;
  wire [7:0]  gold_stub_valid, gate_stub_valid;
  wire [7:0]  gold_stub_chip, gate_stub_chip;
  wire [63:0] gold_stub_address, gate_stub_address;
  wire [31:0] gold_stub_bend, gate_stub_bend;
  wire [3:0]  gold_event_late, gate_event_late;
  wire [3:0]  gold_event_overflow, gate_event_overflow;
  wire [1:0]  gold_event_tag, gate_event_tag;
  wire [3:0]  gold_event_corrected, gate_event_corrected;
  wire [3:0]  gold_event_uncorrectable, gate_event_uncorrectable;
  wire [2:0]  gold_event_stub_drop, gate_event_stub_drop;
  `PROBE_WIRES

  // original and mutant side by side, trigger high when an output or a cut point differs
  miter u_miter (
    .in_clk                   (clk),
    .in_rst_n                 (rst_n),
    .in_scan_en               (scan_en),
    .in_scan_in               (scan_in),
    .in_fea_data              (fea_data),
    .in_feb_data              (feb_data),
    .in_fc_resync             (fc_resync),
    .in_cfg_window            (cfg_window),
    .in_cfg_control           (cfg_control),
    .in_cfg_commit            (cfg_commit),
    .in_west_in_valid         (west_in[26:24]),
    .in_west_in_address       (west_in[23:0]),
    .in_east_in_valid         (east_in[26:24]),
    .in_east_in_address       (east_in[23:0]),
    .gold_scan_out            (gold_scan_out),
    .gate_scan_out            (gate_scan_out),
    .gold_cfg_applied         (gold_cfg_applied),
    .gate_cfg_applied         (gate_cfg_applied),
    .gold_west_out_valid      (gold_west_out_valid),
    .gate_west_out_valid      (gate_west_out_valid),
    .gold_west_out_address    (gold_west_out_address),
    .gate_west_out_address    (gate_west_out_address),
    .gold_east_out_valid      (gold_east_out_valid),
    .gate_east_out_valid      (gate_east_out_valid),
    .gold_east_out_address    (gold_east_out_address),
    .gate_east_out_address    (gate_east_out_address),
    .gold_stub_strobe         (gold_stub_strobe),
    .gate_stub_strobe         (gate_stub_strobe),
    .gold_stub_crossing       (gold_stub_crossing),
    .gate_stub_crossing       (gate_stub_crossing),
    .gold_stub_valid          (gold_stub_valid),
    .gate_stub_valid          (gate_stub_valid),
    .gold_stub_chip           (gold_stub_chip),
    .gate_stub_chip           (gate_stub_chip),
    .gold_stub_address        (gold_stub_address),
    .gate_stub_address        (gate_stub_address),
    .gold_stub_bend           (gold_stub_bend),
    .gate_stub_bend           (gate_stub_bend),
    .gold_event_late          (gold_event_late),
    .gate_event_late          (gate_event_late),
    .gold_event_overflow      (gold_event_overflow),
    .gate_event_overflow      (gate_event_overflow),
    .gold_event_tag           (gold_event_tag),
    .gate_event_tag           (gate_event_tag),
    .gold_event_corrected     (gold_event_corrected),
    .gate_event_corrected     (gate_event_corrected),
    .gold_event_uncorrectable (gold_event_uncorrectable),
    .gate_event_uncorrectable (gate_event_uncorrectable),
    .gold_event_stub_drop     (gold_event_stub_drop),
    .gate_event_stub_drop     (gate_event_stub_drop),
    `PROBE_PORTS
    .trigger                  (trigger)
  );

  // ports compared in every cycle under all settings of OUTPUTS
  wire [28:0] gold_events = {gold_scan_out, gold_cfg_applied, gold_stub_strobe, gold_stub_crossing,
                             gold_event_late, gold_event_overflow, gold_event_tag, gold_event_corrected,
                             gold_event_uncorrectable, gold_event_stub_drop};
  wire [28:0] gate_events = {gate_scan_out, gate_cfg_applied, gate_stub_strobe, gate_stub_crossing,
                             gate_event_late, gate_event_overflow, gate_event_tag, gate_event_corrected,
                             gate_event_uncorrectable, gate_event_stub_drop};

  // OUTPUTS 1 compares the ports as the top reads them. The west export of u_finder0 and the east
  // export of u_finder3 are left open at the top, and the merger takes the stub bus only with
  // stub_strobe (Event builder interface, Partition ports), here over the three cycles of the set.
  wire west_read = !(OUTPUTS == 1 && TIE_WEST);
  wire east_read = !(OUTPUTS == 1 && TIE_EAST);
  reg  [1:0] strobe_delay = 2'd0;
  wire       stub_window = gold_stub_strobe || strobe_delay != 2'd0;

  always @(posedge clk) strobe_delay <= {strobe_delay[0], gold_stub_strobe};

  // OUTPUTS 2 compares the fields of each stub entry only where its stub_valid is high, as the stub
  // is defined by its valid entry (Event builder interface, Stub)
  reg [111:0] entry_mask;
  integer     entry;

  always @(*) begin
    entry_mask = 112'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      entry_mask[104 + entry] = gold_stub_valid[entry];
      entry_mask[32 + 8*entry +: 8] = {8{gold_stub_valid[entry]}};
      entry_mask[4*entry +: 4] = {4{gold_stub_valid[entry]}};
    end
  end

  wire [111:0] gold_fields = {gold_stub_chip, gold_stub_address, gold_stub_bend};
  wire [111:0] gate_fields = {gate_stub_chip, gate_stub_address, gate_stub_bend};
  wire         stubs_differ = OUTPUTS == 2 ?
                              gold_stub_valid != gate_stub_valid || (gold_fields & entry_mask) != (gate_fields & entry_mask) :
                              stub_window && {gold_stub_valid, gold_fields} != {gate_stub_valid, gate_fields};
  wire         differs = OUTPUTS == 0 ? trigger :
                         gold_events != gate_events || stubs_differ ||
                         west_read && {gold_west_out_valid, gold_west_out_address} != {gate_west_out_valid, gate_west_out_address} ||
                         east_read && {gold_east_out_valid, gold_east_out_address} != {gate_east_out_valid, gate_east_out_address};

  // one step per clock phase, from reset with the clock low
  reg        started = 1'b0;
  reg  [1:0] edges_in_reset = 2'd0;
  wire [136:0] registered_inputs = {scan_en, scan_in, fea_data, feb_data, fc_resync, cfg_window,
                                    cfg_control, cfg_commit, west_in, east_in};

  always @($global_clock) begin
    started <= 1'b1;
    if (rst_n) edges_in_reset <= 2'd0;
    else if (clk && edges_in_reset != 2'd2) edges_in_reset <= edges_in_reset + 2'd1;
    if (started) begin
      assume (clk != $past(clk));

      // partition ports are launched by registers on the rising edge (Event builder interface,
      // Partition ports)
      if (!clk) assume (registered_inputs == $past(registered_inputs));

      // core reset asserts at any time and is released by the synchronizer after its second edge
      // (Event builder specification, Resets)
      if (rst_n && !$past(rst_n)) assume (!clk && edges_in_reset == 2'd2);
    end
  end

  always @(*) begin
    if (!started) assume (!clk && !rst_n);

    // scan_en low outside scan (integration notes, Static pins)
    assume (!scan_en);

    if (started && !LEMMA) assert (!differs);
  end

  // properties of the proof file, those of step LEMMA asserted and those of earlier steps assumed, all
  // of them assumed when LEMMA is 0
  `PROBE_CHECK

endmodule
