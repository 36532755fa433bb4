// ============================================================================
// irc_qr_array.sv
// Givens QR update array with R bank
// ============================================================================

module irc_qr_array
  import irc_qr_schedule_pkg::*;
#(
  parameter int ROTATORS = 2
) (
  input  logic             clk,
  input  logic             rst,

  // Rows from the slicer
  input  logic             row_valid,
  input  logic [4:0][19:0] row_re,
  input  logic [4:0][19:0] row_im,
  input  logic [5:0]       row_index,
  input  logic [3:0]       row_k,
  input  logic             row_restart,
  input  logic [18:0]      delta,

  // Write-back bus to the solver
  output logic             wb_valid,
  output logic [3:0]       wb_entry,
  output logic [19:0]      wb_re,
  output logic [19:0]      wb_im,
  output logic             wb_snap,

  // Status
  output logic             absorbed_pulse,
  output logic             dropped_pulse,
  output logic             busy
);

  localparam int CONFIG     = ROTATORS - 1;
  localparam int DATA       = int'(QR_DATA_REGS[CONFIG]);
  localparam int DIRECTIONS = int'(QR_DIRECTION_REGS[CONFIG]);

  // Sequencer
  logic                                          hold_load;
  logic [5:0][QR_SOURCE_MAX-1:0]                 port_select;
  logic [1:0][QR_SOURCE_MAX-1:0]                 direction_select;
  logic [2:0]                                    issue_scale;
  logic [2:0][3:0]                               issue_k;
  logic [QR_DATA_MAX-1:0][QR_WRITER_MAX-1:0]      data_write;
  logic [QR_DIRECTION_MAX-1:0][QR_WRITER_MAX-1:0] direction_write;
  logic [27:0]                                   r_write;
  logic [13:0]                                   wb_select;
  logic                                          wb_snap_select;

  irc_sequencer #(
    .ROTATORS (ROTATORS)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_k            (row_k),
    .row_restart      (row_restart),
    .hold_load        (hold_load),
    .port_select      (port_select),
    .direction_select (direction_select),
    .issue_scale      (issue_scale),
    .issue_k          (issue_k),
    .data_write       (data_write),
    .direction_write  (direction_write),
    .r_write          (r_write),
    .wb_select        (wb_select),
    .wb_snap_select   (wb_snap_select),
    .absorbed_pulse   (absorbed_pulse),
    .dropped_pulse    (dropped_pulse),
    .busy             (busy)
  );

  // Holding buffer and restart diagonal
  logic [4:0][19:0] hold_re;
  logic [4:0][19:0] hold_im;
  logic [18:0]      restart_delta;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_re <= row_re;
      hold_im <= row_im;
    end
  end

  // Restart rows are at least one row latency apart, so one register serves.
  always_ff @(posedge clk) begin
    if (hold_load && row_restart) begin
      restart_delta <= delta;
    end
  end

  // Storage
  logic [QR_DATA_MAX-1:0][19:0]      data_q;
  logic [QR_DIRECTION_MAX-1:0][16:0] direction_q;
  logic [27:0][19:0]                 r_q;

  // Engine results
  logic [19:0]      vector_x;
  logic [16:0]      vector_direction;
  logic [1:0][19:0] rotator_x;
  logic [1:0][19:0] rotator_y;

  // Write sources: engine results, holding buffer, data registers
  logic [63:0][19:0] write_bus;

  for (genvar id = 0; id < 64; id++) begin : write_line
    if (id == 0) begin : vector
      assign write_bus[id] = vector_x;
    end else if (id < 5) begin : rotation
      assign write_bus[id] = ((id - 1) % 2 == 0) ? rotator_x[(id - 1) / 2] : rotator_y[(id - 1) / 2];
    end else if (id >= 8 && id < 18) begin : hold
      assign write_bus[id] = ((id - 8) % 2 == 0) ? hold_re[(id - 8) / 2] : hold_im[(id - 8) / 2];
    end else if (id >= 32 && id < 32 + QR_DATA_MAX) begin : move
      assign write_bus[id] = data_q[id - 32];
    end else begin : none
      assign write_bus[id] = '0;
    end
  end

  // Read sources: data registers, R bank, restart diagonal
  logic [160:0][19:0] read_bus;

  for (genvar id = 0; id <= 160; id++) begin : read_line
    if (id < QR_DATA_MAX) begin : buffer
      assign read_bus[id] = data_q[id];
    end else if (id >= 128 && id < 156) begin : bank
      assign read_bus[id] = r_q[id - 128];
    end else if (id == 160) begin : delta
      assign read_bus[id] = {1'b0, restart_delta};
    end else begin : none
      assign read_bus[id] = '0;
    end
  end

  // Data registers
  for (genvar register = 0; register < QR_DATA_MAX; register++) begin : data
    if (register < DATA) begin : used
      localparam int WRITERS = int'(QR_DATA_WRITERS[CONFIG][register]);

      logic [WRITERS-1:0][19:0] candidate;
      logic [19:0]              value;

      for (genvar writer = 0; writer < WRITERS; writer++) begin : writer_line
        assign candidate[writer] = write_bus[QR_DATA_WRITER_SOURCE[CONFIG][register][writer]];
      end

      irc_qr_operand_mux #(
        .SOURCES (WRITERS),
        .WIDTH   (20)
      ) u_mux (
        .select (data_write[register][WRITERS-1:0]),
        .data   (candidate),
        .value  (value)
      );

      always_ff @(posedge clk) begin
        if (|data_write[register]) begin
          data_q[register] <= value;
        end
      end
    end else begin : unused
      assign data_q[register] = '0;
    end
  end

  // Direction registers
  for (genvar register = 0; register < QR_DIRECTION_MAX; register++) begin : direction
    if (register < DIRECTIONS) begin : used
      localparam int WRITERS = int'(QR_DIRECTION_WRITERS[CONFIG][register]);

      logic [WRITERS-1:0][16:0] candidate;
      logic [16:0]              value;

      for (genvar writer = 0; writer < WRITERS; writer++) begin : writer_line
        localparam int ID = int'(QR_DIRECTION_WRITER_SOURCE[CONFIG][register][writer]);

        if (ID == 0) begin : engine
          assign candidate[writer] = vector_direction;
        end else begin : move
          assign candidate[writer] = direction_q[ID - 1];
        end
      end

      irc_qr_operand_mux #(
        .SOURCES (WRITERS),
        .WIDTH   (17)
      ) u_mux (
        .select (direction_write[register][WRITERS-1:0]),
        .data   (candidate),
        .value  (value)
      );

      always_ff @(posedge clk) begin
        if (|direction_write[register]) begin
          direction_q[register] <= value;
        end
      end
    end else begin : unused
      assign direction_q[register] = '0;
    end
  end

  // R bank; imaginary parts of the diagonal are never read and stay 0
  for (genvar component = 0; component < 28; component++) begin : bank
    localparam int ID = int'(QR_R_WRITE_SOURCE[CONFIG][component]);

    if (ID != 255) begin : used
      always_ff @(posedge clk) begin
        if (r_write[component]) begin
          r_q[component] <= write_bus[ID];
        end
      end
    end else begin : constant
      assign r_q[component] = '0;
    end
  end

  // Vectoring engine
  logic [19:0] vector_x_in;
  logic [19:0] vector_y_in;

  for (genvar side = 0; side < 2; side++) begin : vector_port
    localparam int SOURCES = int'(QR_PORT_SOURCES[CONFIG][side]);

    logic [SOURCES-1:0][19:0] candidate;
    logic [19:0]              value;

    for (genvar source = 0; source < SOURCES; source++) begin : line
      assign candidate[source] = read_bus[QR_PORT_SOURCE[CONFIG][side][source]];
    end

    irc_qr_operand_mux #(
      .SOURCES (SOURCES),
      .WIDTH   (20)
    ) u_mux (
      .select (port_select[side][SOURCES-1:0]),
      .data   (candidate),
      .value  (value)
    );
  end

  assign vector_x_in = vector_port[0].value;
  assign vector_y_in = vector_port[1].value;

  irc_cordic_vector u_vector (
    .clk       (clk),
    .x_in      (vector_x_in),
    .y_in      (vector_y_in),
    .scale_in  (issue_scale[0]),
    .k_in      (issue_k[0]),
    .direction (vector_direction),
    .x_out     (vector_x)
  );

  // Rotation engines
  for (genvar engine = 0; engine < 2; engine++) begin : rotator
    if (engine < ROTATORS) begin : used
      logic [1:0][19:0] operand;
      logic [16:0]      direction_in;

      for (genvar side = 0; side < 2; side++) begin : port
        localparam int PORT    = 2 + 2 * engine + side;
        localparam int SOURCES = int'(QR_PORT_SOURCES[CONFIG][PORT]);

        logic [SOURCES-1:0][19:0] candidate;

        for (genvar source = 0; source < SOURCES; source++) begin : line
          assign candidate[source] = read_bus[QR_PORT_SOURCE[CONFIG][PORT][source]];
        end

        irc_qr_operand_mux #(
          .SOURCES (SOURCES),
          .WIDTH   (20)
        ) u_mux (
          .select (port_select[PORT][SOURCES-1:0]),
          .data   (candidate),
          .value  (operand[side])
        );
      end

      localparam int TURNS = int'(QR_TURN_SOURCES[CONFIG][engine]);

      logic [TURNS-1:0][16:0] turn_candidate;

      for (genvar source = 0; source < TURNS; source++) begin : turn_line
        assign turn_candidate[source] = direction_q[QR_TURN_SOURCE[CONFIG][engine][source]];
      end

      irc_qr_operand_mux #(
        .SOURCES (TURNS),
        .WIDTH   (17)
      ) u_turn_mux (
        .select (direction_select[engine][TURNS-1:0]),
        .data   (turn_candidate),
        .value  (direction_in)
      );

      irc_cordic_rotate u_rotate (
        .clk          (clk),
        .x_in         (operand[0]),
        .y_in         (operand[1]),
        .direction_in (direction_in),
        .scale_in     (issue_scale[1 + engine]),
        .k_in         (issue_k[1 + engine]),
        .x_out        (rotator_x[engine]),
        .y_out        (rotator_y[engine])
      );
    end else begin : unused
      assign rotator_x[engine] = '0;
      assign rotator_y[engine] = '0;
    end
  end

  // Write-back bus
  logic [3:0]  wb_entry_next;
  logic [19:0] wb_re_next;
  logic [19:0] wb_im_next;

  always_comb begin
    wb_entry_next = '0;
    wb_re_next    = '0;
    wb_im_next    = '0;
    for (int entry = 0; entry < 14; entry++) begin
      wb_entry_next = wb_entry_next | (4'(entry) & {4{wb_select[entry]}});
      wb_re_next    = wb_re_next | (r_q[2 * entry] & {20{wb_select[entry]}});
      wb_im_next    = wb_im_next | (r_q[2 * entry + 1] & {20{wb_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= |wb_select;
    end
  end

  always_ff @(posedge clk) begin
    wb_entry <= wb_entry_next;
    wb_re    <= wb_re_next;
    wb_im    <= wb_im_next;
    wb_snap  <= wb_snap_select;
  end

endmodule
