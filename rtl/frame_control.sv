module frame_control
  import stub_router_pkg::*;
#(
  parameter int PIPELINES = 4
) (
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic [LINKS-1:0]                 report_valid,
  input  logic [LINKS-1:0][11:0]           report_frame,
  input  logic [LINKS-1:0]                 link_enable,
  input  logic [15:0]                      timeout,

  input  logic [PIPELINES-1:0][2:0]        marker_valid,
  input  logic [PIPELINES-1:0][2:0][2:0]   marker_link,
  input  logic [PIPELINES-1:0][2:0]        marker_slot,

  input  logic [PORTS-1:0]                 read_done,

  output logic [11:0]                      window_frame,
  output logic                             window_open,
  output logic [PORTS-1:0]                 readout_start,
  output logic [PORTS-1:0]                 readout_end
);

  // reports are counted only while the window is closed, and a disabled link
  // loses its report, since it must report again once enabled
  logic [LINKS-1:0]       reported;
  logic [LINKS-1:0][11:0] report_value;
  logic [LINKS-1:0]       report_new;

  assign report_new = report_valid & ~reported & {LINKS{~window_open}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reported <= '0;
    end else begin
      reported <= (reported | report_new) & link_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS; i++) begin
      if (report_new[i]) begin
        report_value[i] <= report_frame[i];
      end
    end
  end

  // resynchronization timeout, counted from the end of reset
  logic [15:0] resync_timer;
  logic        resync_expired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resync_timer <= 16'd0;
      resync_expired <= 1'b0;
    end else if (~resync_expired) begin
      resync_timer <= resync_timer + 16'd1;
      resync_expired <= resync_timer >= timeout;
    end
  end

  // the window may open once every enabled link has reported, or after the
  // timeout once one has; the highest report is then found by a scan of one
  // link per cycle, which starts again whenever a report or the enables
  // change. The scan is pipelined (select, compare, open), so the window
  // opens three cycles after the last link is selected.
  logic [LINKS-1:0] counted;
  logic [LINKS-1:0] enable_seen;
  logic             open_allowed;
  logic             scan_restart;
  logic [3:0]       scan_step;
  logic             scan_valid;
  logic             scan_counted;
  logic             scan_last;
  logic [11:0]      scan_value;
  logic             scan_have;
  logic [11:0]      scan_max;
  logic [11:0]      scan_difference;
  logic             scan_take;
  logic             scan_done;

  assign counted = reported & link_enable;
  assign open_allowed = (counted != '0) & ((counted == link_enable) | resync_expired);
  assign scan_restart = window_open | ~open_allowed | (report_new != '0) | (link_enable != enable_seen);
  assign scan_difference = scan_value - scan_max;
  assign scan_take = scan_valid & scan_counted & (~scan_have | ~scan_difference[11] & (scan_difference != 12'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_seen <= '0;
      scan_step <= 4'd0;
      scan_valid <= 1'b0;
      scan_have <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      enable_seen <= link_enable;
      if (scan_restart) begin
        scan_step <= 4'd0;
        scan_valid <= 1'b0;
        scan_have <= 1'b0;
        scan_done <= 1'b0;
      end else begin
        scan_step <= scan_step + 4'(scan_step != 4'(LINKS));
        scan_valid <= scan_step != 4'(LINKS);
        scan_have <= scan_have | scan_take;
        scan_done <= scan_done | scan_valid & scan_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_value <= report_value[scan_step[2:0]];
    scan_counted <= counted[scan_step[2:0]];
    scan_last <= scan_step == 4'(LINKS - 1);
    if (scan_take) begin
      scan_max <= scan_value;
    end
  end

  // markers that have left the sector fifos, by slot, sector and link
  logic [1:0][2:0][LINKS-1:0] marker_seen;
  logic [1:0][2:0][LINKS-1:0] marker_arrive;
  logic                       window_slot;

  assign window_slot = window_frame[0];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < SECTORS; s++) begin
        for (int i = 0; i < LINKS; i++) begin
          marker_arrive[t][s][i] = marker_valid[link_pipeline(PIPELINES, i)][s]
                                 & (marker_link[link_pipeline(PIPELINES, i)][s] == 3'(i))
                                 & (marker_slot[link_pipeline(PIPELINES, i)][s] == t[0]);
        end
      end
    end
  end

  // completion and readout of frame F
  logic             complete;
  logic             complete_next;
  logic [PORTS-1:0] done_seen;
  logic [PORTS-1:0] done_any;
  logic [PORTS-1:0] slot_ports;
  logic             advance;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slot_ports[p] = (p % 2) == int'(window_slot);
    end
  end

  assign complete_next = window_open & ~complete & (marker_seen[window_slot] == '1);
  assign done_any = done_seen | read_done;
  assign advance = complete & ((done_any & slot_ports) == slot_ports);
  assign readout_end = {PORTS{advance}} & slot_ports;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_seen <= '0;
      complete <= 1'b0;
      done_seen <= '0;
      readout_start <= '0;
    end else begin
      marker_seen <= marker_seen | marker_arrive;
      if (advance) begin
        marker_seen[window_slot] <= marker_arrive[window_slot];
      end
      complete <= (complete | complete_next) & ~advance;
      done_seen <= advance ? '0 : done_any;
      readout_start <= complete_next ? slot_ports : '0;
    end
  end

  // window F
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_frame <= 12'd0;
      window_open <= 1'b0;
    end else if (scan_done & ~scan_restart) begin
      window_frame <= scan_max + 12'd1;
      window_open <= 1'b1;
    end else if (advance) begin
      window_frame <= window_frame + 12'd1;
    end
  end

endmodule
