module host_unit #(
  parameter int BEAMS   = 24,
  parameter int SAMPLES = 112,
  parameter int PANE    = 384
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         qspi_sclk,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_io_in,
  output logic [3:0]   qspi_io_next,
  output logic         qspi_io_oe,
  output logic         irq,

  output logic [3:0]   soft_reset,
  input  logic [3:0]   in_reset,

  input  logic         link_present,
  input  logic         link_aligned,
  input  logic         volume_complete,
  input  logic         newest_valid,
  input  logic         replay_active,
  input  logic [2:0]   plane_active,
  input  logic [2:0]   plane_bank,
  input  logic [2:0]   plane_map_bank,
  input  logic [2:0]   map_busy,
  input  logic [31:0]  newest_record,
  input  logic [31:0]  loaded_record,
  input  logic [5:0]   sdram_calibration,
  input  logic [511:0] counters,
  input  logic [31:0]  bus_test_result,
  input  logic [31:0]  lane_status,
  input  logic [127:0] lane_counts,
  input  logic [31:0]  spacing_refusals,
  input  logic [10:0]  flag_events,
  output logic         commit_refused_event,
  output logic         table_refused_event,
  output logic         replay_rejected_event,

  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [754:0] commit_data,
  output logic         table_valid,
  input  logic         table_ready,
  output logic [43:0]  table_data,
  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [32:0]  replay_data,
  output logic         background_valid,
  input  logic         background_ready,
  output logic [25:0]  background_data,
  input  logic         replay_response_valid,
  input  logic         replay_response_accepted
);

  logic [15:2] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  qspi_port port (
    .clk(clk), .rst(rst),
    .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out_next(qspi_io_next), .io_oe(qspi_io_oe),
    .reg_addr(reg_addr), .reg_write(reg_write), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
  );

  // status levels from the other domains
  logic       link_aligned_seen;
  logic       volume_complete_seen;
  logic       newest_valid_seen;
  logic       replay_active_seen;
  logic [2:0] plane_active_seen;
  logic [2:0] plane_bank_seen;
  logic [2:0] plane_map_bank_seen;
  logic [2:0] map_busy_seen;

  cdc_sync #(.WIDTH(16)) status_sync (
    .clk(clk), .rst(rst),
    .d({map_busy, plane_map_bank, plane_bank, plane_active, replay_active, newest_valid, volume_complete,
        link_aligned}),
    .q({map_busy_seen, plane_map_bank_seen, plane_bank_seen, plane_active_seen, replay_active_seen,
        newest_valid_seen, volume_complete_seen, link_aligned_seen})
  );

  reg_file #(.BEAMS(BEAMS), .SAMPLES(SAMPLES), .PANE(PANE)) registers (
    .clk(clk), .rst(rst),
    .reg_addr(reg_addr), .reg_write(reg_write), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .soft_reset(soft_reset), .in_reset(in_reset),
    .link_present(link_present), .link_aligned(link_aligned_seen), .volume_complete(volume_complete_seen),
    .newest_valid(newest_valid_seen), .replay_active(replay_active_seen),
    .plane_active(plane_active_seen), .plane_bank(plane_bank_seen), .plane_map_bank(plane_map_bank_seen),
    .map_busy(map_busy_seen),
    .newest_record(newest_record), .loaded_record(loaded_record), .sdram_calibration(sdram_calibration),
    .counters(counters), .bus_test_result(bus_test_result), .lane_status(lane_status),
    .lane_counts(lane_counts), .spacing_refusals(spacing_refusals),
    .flag_events(flag_events), .irq(irq),
    .commit_refused_event(commit_refused_event), .table_refused_event(table_refused_event),
    .replay_rejected_event(replay_rejected_event),
    .commit_valid(commit_valid), .commit_ready(commit_ready), .commit_data(commit_data),
    .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
    .replay_valid(replay_valid), .replay_ready(replay_ready), .replay_data(replay_data),
    .background_valid(background_valid), .background_ready(background_ready), .background_data(background_data),
    .replay_response_valid(replay_response_valid), .replay_response_accepted(replay_response_accepted)
  );

endmodule
