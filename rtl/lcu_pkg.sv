// ----------------------------------------------------------------------------
// lcu_pkg.sv : shared parameters of the lockstep compare unit
// ----------------------------------------------------------------------------

package lcu_pkg;

  // ----------------------------------------------------------------------------
  // Stagger and sizes
  // ----------------------------------------------------------------------------

  // Legal values are 1 to 3
  localparam int STAGGER        = 1;

  localparam int BUNDLE_WIDTH   = 640;
  localparam int FIELD_COUNT    = 10;
  localparam int PAYLOAD_FIELDS = 9;
  localparam int SEQ_WIDTH      = 8;
  localparam int REG_COUNT      = 96;
  localparam int READ_WIDTH     = 256;
  localparam int LOAD_ID_WIDTH  = 8;

  // ----------------------------------------------------------------------------
  // Field indices of the mismatch vector
  // ----------------------------------------------------------------------------

  localparam int F_PC0   = 0;
  localparam int F_PC1   = 1;
  localparam int F_WB0   = 2;
  localparam int F_WB1   = 3;
  localparam int F_ST0   = 4;
  localparam int F_ST1   = 5;
  localparam int F_LD0   = 6;
  localparam int F_LD1   = 7;
  localparam int F_FLAGS = 8;
  localparam int F_VALID = 9;

  // ----------------------------------------------------------------------------
  // Field positions in the retire bundle
  // ----------------------------------------------------------------------------

  localparam int PC0_LSB   = 0;
  localparam int PC1_LSB   = 64;
  localparam int WB0_LSB   = 128;
  localparam int WB1_LSB   = 200;
  localparam int ST0_LSB   = 272;
  localparam int ST1_LSB   = 387;
  localparam int LD0_LSB   = 502;
  localparam int LD1_LSB   = 555;
  localparam int FLAGS_LSB = 608;

  localparam int PC_WIDTH    = 64;
  localparam int WB_WIDTH    = 72;
  localparam int ST_WIDTH    = 115;
  localparam int LD_WIDTH    = 53;
  localparam int FLAGS_WIDTH = 32;

  // Writeback sub-fields, offset from the field LSB
  localparam int WB_EN   = 0;
  localparam int WB_IDX  = 1;
  localparam int WB_DATA = 8;

  // Store sub-fields, offset from the field LSB
  localparam int ST_EN   = 0;
  localparam int ST_ATTR = 1;
  localparam int ST_BE   = 3;
  localparam int ST_ADDR = 11;
  localparam int ST_DATA = 51;

  // Load sub-fields, offset from the field LSB
  localparam int LD_EN   = 0;
  localparam int LD_ATTR = 1;
  localparam int LD_SIZE = 3;
  localparam int LD_ID   = 5;
  localparam int LD_ADDR = 13;

  function automatic int field_lsb(input int field);
    case (field)
      F_PC0:   return PC0_LSB;
      F_PC1:   return PC1_LSB;
      F_WB0:   return WB0_LSB;
      F_WB1:   return WB1_LSB;
      F_ST0:   return ST0_LSB;
      F_ST1:   return ST1_LSB;
      F_LD0:   return LD0_LSB;
      F_LD1:   return LD1_LSB;
      default: return FLAGS_LSB;
    endcase
  endfunction

  function automatic int field_width(input int field);
    case (field)
      F_PC0, F_PC1: return PC_WIDTH;
      F_WB0, F_WB1: return WB_WIDTH;
      F_ST0, F_ST1: return ST_WIDTH;
      F_LD0, F_LD1: return LD_WIDTH;
      default:      return FLAGS_WIDTH;
    endcase
  endfunction

  // Writeback, store and load fields carry an enable in their LSB
  function automatic bit field_has_enable(input int field);
    return field >= F_WB0 && field <= F_LD1;
  endfunction

  // ----------------------------------------------------------------------------
  // Controller states
  // ----------------------------------------------------------------------------

  localparam logic [2:0] STATE_INIT     = 3'd0;
  localparam logic [2:0] STATE_RUN      = 3'd1;
  localparam logic [2:0] STATE_HOLD     = 3'd2;
  localparam logic [2:0] STATE_ROLLBACK = 3'd3;
  localparam logic [2:0] STATE_RESTORE  = 3'd4;

  // ----------------------------------------------------------------------------
  // Error codes
  // ----------------------------------------------------------------------------

  localparam logic [3:0] ERR_NONE      = 4'd0;
  localparam logic [3:0] ERR_MISMATCH  = 4'd1;
  localparam logic [3:0] ERR_SECOND    = 4'd2;
  localparam logic [3:0] ERR_SELFTEST  = 4'd3;
  localparam logic [3:0] ERR_DBE       = 4'd4;
  localparam logic [3:0] ERR_CPARITY   = 4'd5;
  localparam logic [3:0] ERR_CFGPARITY = 4'd6;
  localparam logic [3:0] ERR_PROTOCOL  = 4'd7;

  // ----------------------------------------------------------------------------
  // Ring packets
  // ----------------------------------------------------------------------------

  localparam logic [1:0] OP_READ       = 2'd0;
  localparam logic [1:0] OP_WRITE      = 2'd1;
  localparam logic [1:0] OP_READ_RESP  = 2'd2;
  localparam logic [1:0] OP_WRITE_RESP = 2'd3;

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  localparam logic [6:0] ADDR_CONTROL         = 7'h00;
  localparam logic [6:0] ADDR_INJ_MASK        = 7'h01;
  localparam logic [6:0] ADDR_INJ_BIT         = 7'h02;
  localparam logic [6:0] ADDR_INJ_PERIOD      = 7'h03;
  localparam logic [6:0] ADDR_STATUS          = 7'h08;
  localparam logic [6:0] ADDR_FIRST_ERROR     = 7'h09;
  localparam logic [6:0] ADDR_FIRST_SEQ       = 7'h0A;
  localparam logic [6:0] ADDR_MISMATCH_COUNT  = 7'h0B;
  localparam logic [6:0] ADDR_CORRECTED_COUNT = 7'h0C;
  localparam logic [6:0] ADDR_SELFTEST_COUNT  = 7'h0D;

  localparam logic [15:0] RESET_CONTROL    = 16'h0002;
  localparam logic [15:0] RESET_INJ_MASK   = 16'h0000;
  localparam logic [15:0] RESET_INJ_BIT    = 16'h0000;
  localparam logic [15:0] RESET_INJ_PERIOD = 16'h0000;

  // CONTROL bits
  localparam int CONTROL_INTERVAL = 0;
  localparam int CONTROL_HOLD     = 2;
  localparam int CONTROL_CLOSE    = 3;
  localparam int CONTROL_INJECT   = 4;

  // Stored widths of the rw registers
  localparam int CONTROL_BITS    = 5;
  localparam int INJ_MASK_BITS   = 9;
  localparam int INJ_BIT_BITS    = 5;
  localparam int INJ_PERIOD_BITS = 16;

  // Holding registers of the configuration handshake
  localparam int CONFIG_HOLD_WIDTH = 39;
  localparam int REPORT_HOLD_WIDTH = 86;

  // ----------------------------------------------------------------------------
  // SEC-DED check matrix
  // ----------------------------------------------------------------------------

  function automatic int secded_weight(input int value);
    int ones;

    ones = 0;
    for (int rest = value; rest != 0; rest &= rest - 1) begin
      ones++;
    end
    return ones;
  endfunction

  // Hsiao code. Data column j is the j-th value of odd weight of at least three, by weight and then by value,
  // and sits in bits 8j+7 to 8j of the table.
  function automatic logic [72*8-1:0] secded_columns(input int check_bits);
    logic [72*8-1:0] columns;
    int              weight3_count;
    int              weight5_count;
    int              rank3;
    int              rank5;
    int              rank7;
    int              position;

    weight3_count = check_bits * (check_bits - 1) * (check_bits - 2) / 6;
    weight5_count = weight3_count * (check_bits - 3) * (check_bits - 4) / 20;
    rank3         = 0;
    rank5         = 0;
    rank7         = 0;
    columns       = '0;
    for (int value = 0; value < (1 << check_bits); value++) begin
      case (secded_weight(value))
        3: begin
          position = rank3;
          rank3++;
        end
        5: begin
          position = weight3_count + rank5;
          rank5++;
        end
        7: begin
          position = weight3_count + weight5_count + rank7;
          rank7++;
        end
        default: position = -1;
      endcase
      if (position >= 0 && position < 72) begin
        columns[position*8+:8] = 8'(value);
      end
    end
    return columns;
  endfunction

  // Data bits that feed check bit row
  function automatic logic [71:0] secded_row(input logic [72*8-1:0] columns, input int row);
    logic [71:0] mask;

    for (int index = 0; index < 72; index++) begin
      mask[index] = columns[index*8+row];
    end
    return mask;
  endfunction

endpackage
