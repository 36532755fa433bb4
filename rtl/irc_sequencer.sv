// ============================================================================
// irc_sequencer.sv
// QR array row admission and modulo schedule selects
// ============================================================================

module irc_sequencer
  import irc_qr_schedule_pkg::*;
#(
  parameter int ROTATORS = 2
) (
  input  logic                                          clk,
  input  logic                                          rst,

  // Row offer
  input  logic                                          row_valid,
  input  logic [5:0]                                    row_index,
  input  logic [3:0]                                    row_k,
  input  logic                                          row_restart,
  output logic                                          hold_load,

  // Engine issue, one cycle ahead of the operand select stage
  output logic [5:0][QR_SOURCE_MAX-1:0]                 port_select,
  output logic [1:0][QR_SOURCE_MAX-1:0]                 direction_select,
  output logic [2:0]                                    issue_scale,
  output logic [2:0][3:0]                               issue_k,

  // Register writes, one cycle ahead of the write edge
  output logic [QR_DATA_MAX-1:0][QR_WRITER_MAX-1:0]      data_write,
  output logic [QR_DIRECTION_MAX-1:0][QR_WRITER_MAX-1:0] direction_write,
  output logic [27:0]                                   r_write,
  output logic [13:0]                                   wb_select,
  output logic                                          wb_snap_select,

  // Status
  output logic                                          absorbed_pulse,
  output logic                                          dropped_pulse,
  output logic                                          busy
);

  localparam int CONFIG = ROTATORS - 1;
  localparam int II     = int'(QR_II[CONFIG]);
  localparam int AGES   = int'(QR_AGES[CONFIG]);

  // Slot grid
  logic [4:0] phase;
  logic [4:0] phase_next;
  logic       boundary;

  assign boundary   = (phase == 5'(II - 1));
  assign phase_next = boundary ? 5'd0 : phase + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // Holding buffer
  logic       pattern;
  logic       offer;
  logic       drop;
  logic       hold_full;
  logic       hold_full_next;
  logic       hold_restart;
  logic       hold_snap;
  logic [3:0] hold_k;
  logic       snap_in_flight;

  if (ROTATORS == 2) begin : every_second
    assign pattern = ~row_index[0];
  end else begin : every_fourth
    assign pattern = (row_index[1:0] == 2'd0);
  end

  assign offer          = row_valid & pattern;
  assign hold_load      = offer & (~hold_full | boundary);
  assign drop           = offer & hold_full & ~boundary;
  assign hold_full_next = hold_load | (hold_full & ~boundary);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
    end else begin
      hold_full <= hold_full_next;
    end
  end

  // One opening row at a time writes the snapshot. An opening row that comes
  // while another is still in the array carries no snapshot, since the
  // write-back orders of two rows overlap and the solver could not tell
  // their entries apart.
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_restart <= row_restart;
      hold_snap    <= (row_index[4:0] == 5'd0) & ~snap_in_flight;
      hold_k       <= row_k;
    end
  end

  // Rows in flight, index = slots since the row started
  logic [AGES-1:0]      age_valid;
  logic [AGES-1:0]      age_restart;
  logic [AGES-1:0]      age_snap;
  logic [AGES-1:0][3:0] age_k;
  logic [AGES-1:0]      age_valid_next;
  logic [AGES-1:0]      age_restart_next;
  logic [AGES-1:0]      age_snap_next;
  logic [AGES-1:0][3:0] age_k_next;

  always_comb begin
    if (boundary) begin
      age_valid_next   = {age_valid[AGES-2:0], hold_full};
      age_restart_next = {age_restart[AGES-2:0], hold_restart};
      age_snap_next    = {age_snap[AGES-2:0], hold_snap};
      age_k_next       = {age_k[AGES-2:0], hold_k};
    end else begin
      age_valid_next   = age_valid;
      age_restart_next = age_restart;
      age_snap_next    = age_snap;
      age_k_next       = age_k;
    end
  end

  assign snap_in_flight = |(age_valid_next & age_snap_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid <= '0;
    end else begin
      age_valid <= age_valid_next;
    end
  end

  // Padded to 16 ages for a four-bit index
  logic [15:0]      restart_by_age;
  logic [15:0]      snap_by_age;
  logic [15:0]      valid_by_age;
  logic [15:0][3:0] k_by_age;

  assign restart_by_age = 16'(age_restart_next);
  assign snap_by_age    = 16'(age_snap_next);
  assign valid_by_age   = 16'(age_valid_next);
  assign k_by_age       = 64'(age_k_next);

  always_ff @(posedge clk) begin
    age_restart <= age_restart_next;
    age_snap    <= age_snap_next;
    age_k       <= age_k_next;
  end

  // Status strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      absorbed_pulse <= 1'b0;
      dropped_pulse  <= 1'b0;
      busy           <= 1'b0;
    end else begin
      absorbed_pulse <= boundary & hold_full;
      dropped_pulse  <= drop;
      busy           <= hold_full_next | (|age_valid_next);
    end
  end

  // Issue control of each engine
  for (genvar engine = 0; engine < 3; engine++) begin : issue
    if (engine <= ROTATORS) begin : used
      logic [3:0] age;

      assign age = 4'(QR_ISSUE_AGE[CONFIG][engine][phase_next]);

      always_ff @(posedge clk) begin
        issue_scale[engine] <= QR_SCALE_PHASES[CONFIG][engine][phase_next];
        issue_k[engine]     <= k_by_age[age];
      end

      // Operand selects; an R source reads R_init in a restart row
      for (genvar side = 0; side < 2; side++) begin : port
        localparam int PORT = (engine == 0) ? side : 2 * engine + side;

        for (genvar source = 0; source < QR_SOURCE_MAX; source++) begin : line
          localparam int ID = int'(QR_PORT_SOURCE[CONFIG][PORT][source]);

          if (source < QR_PORT_SOURCES[CONFIG][PORT]) begin : active
            logic enable;

            if (ID == 160) begin : delta
              assign enable = restart_by_age[age];
            end else if (ID >= 128) begin : bank
              assign enable = ~restart_by_age[age];
            end else begin : buffer
              assign enable = 1'b1;
            end

            always_ff @(posedge clk) begin
              port_select[PORT][source] <= QR_PORT_PHASES[CONFIG][PORT][source][phase_next] & enable;
            end
          end else begin : idle
            assign port_select[PORT][source] = 1'b0;
          end
        end
      end

      // Direction selects of the rotators
      if (engine > 0) begin : direction
        for (genvar source = 0; source < QR_SOURCE_MAX; source++) begin : line
          if (source < QR_TURN_SOURCES[CONFIG][engine - 1]) begin : active
            always_ff @(posedge clk) begin
              direction_select[engine - 1][source] <=
                QR_TURN_PHASES[CONFIG][engine - 1][source][phase_next];
            end
          end else begin : idle
            assign direction_select[engine - 1][source] = 1'b0;
          end
        end
      end
    end else begin : unused
      assign issue_scale[engine]          = 1'b0;
      assign issue_k[engine]              = '0;
      assign port_select[2 * engine]      = '0;
      assign port_select[2 * engine + 1]  = '0;
      assign direction_select[engine - 1] = '0;
    end
  end

  // Data and direction register writes
  for (genvar register = 0; register < QR_DATA_MAX; register++) begin : data
    for (genvar writer = 0; writer < QR_WRITER_MAX; writer++) begin : writer_line
      if (writer < QR_DATA_WRITERS[CONFIG][register]) begin : active
        always_ff @(posedge clk) begin
          data_write[register][writer] <= QR_DATA_WRITER_PHASES[CONFIG][register][writer][phase_next];
        end
      end else begin : idle
        assign data_write[register][writer] = 1'b0;
      end
    end
  end

  for (genvar register = 0; register < QR_DIRECTION_MAX; register++) begin : direction
    for (genvar writer = 0; writer < QR_WRITER_MAX; writer++) begin : writer_line
      if (writer < QR_DIRECTION_WRITERS[CONFIG][register]) begin : active
        always_ff @(posedge clk) begin
          direction_write[register][writer] <=
            QR_DIRECTION_WRITER_PHASES[CONFIG][register][writer][phase_next];
        end
      end else begin : idle
        assign direction_write[register][writer] = 1'b0;
      end
    end
  end

  // R bank writes, only for rows in flight
  for (genvar component = 0; component < 28; component++) begin : bank
    if (QR_R_WRITE_SOURCE[CONFIG][component] != 8'd255) begin : active
      always_ff @(posedge clk) begin
        if (rst) begin
          r_write[component] <= 1'b0;
        end else begin
          r_write[component] <= (phase_next == 5'(QR_R_WRITE_PHASE[CONFIG][component])) &
                                valid_by_age[4'(QR_R_WRITE_AGE[CONFIG][component])];
        end
      end
    end else begin : constant
      assign r_write[component] = 1'b0;
    end
  end

  // Write-back bus
  logic [3:0] wb_age;
  logic       wb_active;

  assign wb_age    = 4'(QR_WB_AGE[CONFIG][phase_next]);
  assign wb_active = QR_WB_PHASES[CONFIG][phase_next] & valid_by_age[wb_age];

  for (genvar entry = 0; entry < 14; entry++) begin : writeback
    always_ff @(posedge clk) begin
      if (rst) begin
        wb_select[entry] <= 1'b0;
      end else begin
        wb_select[entry] <= wb_active & (QR_WB_ENTRY[CONFIG][phase_next] == entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_snap_select <= snap_by_age[wb_age];
  end

  // Schedule hazards
`ifndef SYNTHESIS
  // The checks start once the reset has acted, since the state before it is undefined
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic logic reads_component(int component, logic [4:0] at);
    logic hit;

    hit = 1'b0;
    for (int port = 0; port < 6; port++) begin
      for (int source = 0; source < QR_SOURCE_MAX; source++) begin
        if (source < int'(QR_PORT_SOURCES[CONFIG][port]) &&
            int'(QR_PORT_SOURCE[CONFIG][port][source]) == 128 + component) begin
          hit = hit | QR_PORT_PHASES[CONFIG][port][source][at];
        end
      end
    end
    return hit;
  endfunction

  for (genvar register = 0; register < QR_DATA_MAX; register++) begin : data_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(data_write[register]));
  end

  for (genvar register = 0; register < QR_DIRECTION_MAX; register++) begin : direction_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(direction_write[register]));
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(wb_select));

  // One opening row in the array writes the snapshot
  snapshot_rows : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $countones(age_valid & age_snap) <= 1);

  // An R component is written 12 cycles after its read and read again only after the write
  for (genvar component = 0; component < 28; component++) begin : recursion_check
    if (QR_R_WRITE_SOURCE[CONFIG][component] != 8'd255) begin : active
      logic        read_now;
      logic [12:1] read_history;

      assign read_now = reads_component(component, phase);

      always_ff @(posedge clk) begin
        if (rst) begin
          read_history <= '0;
        end else begin
          read_history <= {read_history[11:1], read_now};
        end
      end

      assert property (@(posedge clk) disable iff (rst || !reset_seen) r_write[component] |-> read_history[12]);
      assert property (@(posedge clk) disable iff (rst || !reset_seen) read_now |-> !(|read_history));
    end
  end

`endif

endmodule
