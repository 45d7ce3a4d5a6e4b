// ----------------------------------------------------------------------------
// lcu_recorder.sv : first-error record and error counters
// ----------------------------------------------------------------------------

module lcu_recorder
  import lcu_pkg::*;
#(
  parameter int CORRECT_SOURCES = 6
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       compare_event,
  input  logic                       mismatch_event,
  input  logic                       error_event,
  input  logic [3:0]                 error_code,
  input  logic [FIELD_COUNT-1:0]     error_fields,
  input  logic [CORRECT_SOURCES-1:0] corrected,
  input  logic                       selftest_pass_event,

  output logic [3:0]                 first_error_code,
  output logic [FIELD_COUNT-1:0]     first_error_fields,
  output logic [15:0]                first_seq,
  output logic [15:0]                mismatch_count,
  output logic [15:0]                corrected_count,
  output logic [15:0]                selftest_count
);

  logic [15:0]                compared_count;
  logic [CORRECT_SOURCES-1:0] corrected_late;
  logic [3:0]                 corrected_events;
  logic [16:0]                corrected_sum;

  // Corrections are counted one cycle after the decode, which keeps the macro
  // read and decode out of the count's adder
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_late <= '0;
    end else begin
      corrected_late <= corrected;
    end
  end

  always_comb begin
    corrected_events = '0;
    for (int source = 0; source < CORRECT_SOURCES; source++) begin
      corrected_events += 4'(corrected_late[source]);
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + {13'b0, corrected_events};

  // ----------------------------------------------------------------------------
  // First error
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      compared_count     <= '0;
      first_error_code   <= ERR_NONE;
      first_error_fields <= '0;
      first_seq          <= '0;
    end else begin
      if (compare_event) begin
        compared_count <= compared_count + 16'd1;
      end
      if (error_event && first_error_code == ERR_NONE) begin
        first_error_code   <= error_code;
        first_error_fields <= error_fields;
        first_seq          <= compared_count;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Saturating counters
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_count  <= '0;
      corrected_count <= '0;
      selftest_count  <= '0;
    end else begin
      if (mismatch_event && mismatch_count != '1) begin
        mismatch_count <= mismatch_count + 16'd1;
      end
      if (corrected_sum[16]) begin
        corrected_count <= '1;
      end else begin
        corrected_count <= corrected_sum[15:0];
      end
      if (selftest_pass_event && selftest_count != '1) begin
        selftest_count <= selftest_count + 16'd1;
      end
    end
  end

endmodule
