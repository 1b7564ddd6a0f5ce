// Command port that assembles two-beat commands and holds the next one.
module gre_cmd_rx #(
  parameter int NUM_CANDIDATES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        close_n,

  // COMMAND PORT
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [127:0]                cmd_data,
  input  logic                        cmd_last,

  // CONTROL
  input  logic                        enable,        // core copy of CTRL.ENABLE
  input  logic                        core_ready,    // tables cleared after reset

  // QUEUED COMMAND
  output logic                        pending,
  output logic                        malformed,
  output logic [7:0]                  tag,
  output logic [4:0]                  count,
  output logic [8*NUM_CANDIDATES-1:0] ue_list,
  input  logic                        pop
);

  localparam int N = NUM_CANDIDATES;
  localparam int BEAT0_UES = (N < 14) ? N : 14;

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_SECOND,
    BEAT_DISCARD
  } beat_state_t;

  beat_state_t beat_q;
  logic        ready_q;
  logic        full_q;
  logic        length_error_q;
  logic [7:0]  tag_q;
  logic [4:0]  count_q;
  logic [8*N-1:0] ue_q;

  logic beat_taken;
  logic command_done;

  assign cmd_ready    = ready_q & close_n;
  assign beat_taken   = cmd_valid & ready_q & close_n;
  assign command_done = beat_taken & cmd_last;

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready & enable & ~(full_q & ~pop) & ~command_done;
    end
  end

  // BEAT SEQUENCE
  // Every beat up to the one with cmd_last belongs to the command. A one-beat
  // command and one that runs past its second beat are malformed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q         <= BEAT_FIRST;
      full_q         <= 1'b0;
      length_error_q <= 1'b0;
    end else begin
      if (pop) begin
        full_q <= 1'b0;
      end
      if (beat_taken) begin
        case (beat_q)
          BEAT_FIRST: begin
            length_error_q <= cmd_last;
            beat_q         <= cmd_last ? BEAT_FIRST : BEAT_SECOND;
          end
          BEAT_SECOND: begin
            length_error_q <= ~cmd_last;
            beat_q         <= cmd_last ? BEAT_FIRST : BEAT_DISCARD;
          end
          default: begin
            beat_q <= cmd_last ? BEAT_FIRST : BEAT_DISCARD;
          end
        endcase
        if (cmd_last) begin
          full_q <= 1'b1;
        end
      end
    end
  end

  // FIELDS
  // The fields load whenever the port is ready for their beat, whether valid or
  // not, so cmd_valid, which arrives late from the port, stays off the field
  // flops and their clock gates.
  logic first_beat_clk;

  gre_clock_gate u_gate_first_beat (
    .clk         (clk),
    .enable      ((ready_q & (beat_q == BEAT_FIRST)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_beat_clk)
  );

  always_ff @(posedge first_beat_clk) begin
    tag_q   <= cmd_data[7:0];
    count_q <= cmd_data[12:8];
    ue_q[8*BEAT0_UES-1:0] <= cmd_data[16 +: 8*BEAT0_UES];
  end

  if (N > 14) begin : g_beat1_ues
    logic second_beat_clk;

    gre_clock_gate u_gate_second_beat (
      .clk         (clk),
      .enable      ((ready_q & (beat_q == BEAT_SECOND)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (second_beat_clk)
    );

    always_ff @(posedge second_beat_clk) begin
      ue_q[8*N-1:112] <= cmd_data[8*(N-14)-1:0];
    end
  end

  // QUEUED COMMAND
  assign pending   = full_q;
  assign malformed = length_error_q | (count_q < 5'd4) | (count_q > 5'(N));
  assign tag       = tag_q;
  assign count     = count_q;
  assign ue_list   = ue_q;

endmodule
