// ----------------------------------------------------------------------------
// lcu_ring.sv : ring node and configuration registers
// ----------------------------------------------------------------------------

module lcu_ring
  import lcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Ring
  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  input  logic [5:0]                   ring_node_id,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,

  // Handshake with the core domain
  input  logic                         core_req,
  input  logic [REPORT_HOLD_WIDTH-1:0] core_holding,
  output logic                         ring_ack,
  output logic [CONFIG_HOLD_WIDTH-1:0] ring_holding,
  output logic                         cfg_error
);

  logic                         req_sync;
  logic                         data_phase;
  logic                         header_ours;
  logic                         access_ours;
  logic                         access_write;
  logic [6:0]                   access_address;
  logic                         access_parity;
  logic [15:0]                  read_value;
  logic [15:0]                  header_value;
  logic [15:0]                  out_flit;
  logic                         write_strobe;

  logic [CONTROL_BITS-1:0]      control;
  logic                         control_parity;
  logic [INJ_MASK_BITS-1:0]     inj_mask;
  logic                         inj_mask_parity;
  logic [INJ_BIT_BITS-1:0]      inj_bit;
  logic                         inj_bit_parity;
  logic [INJ_PERIOD_BITS-1:0]   inj_period;
  logic                         inj_period_parity;
  logic [REPORT_HOLD_WIDTH-1:0] snapshot;

  // ----------------------------------------------------------------------------
  // Packet decode
  // ----------------------------------------------------------------------------

  // Header fields (node id, op, parity, address)
  assign header_ours = ring_in_data[15:10] == ring_node_id
                     && (ring_in_data[9:8] == OP_READ || ring_in_data[9:8] == OP_WRITE);

  always_comb begin
    case (ring_in_data[6:0])
      ADDR_CONTROL:         header_value = 16'(control);
      ADDR_INJ_MASK:        header_value = 16'(inj_mask);
      ADDR_INJ_BIT:         header_value = 16'(inj_bit);
      ADDR_INJ_PERIOD:      header_value = inj_period;
      ADDR_STATUS:          header_value = 16'(snapshot[7:0]);
      ADDR_FIRST_ERROR:     header_value = 16'(snapshot[21:8]);
      ADDR_FIRST_SEQ:       header_value = snapshot[37:22];
      ADDR_MISMATCH_COUNT:  header_value = snapshot[53:38];
      ADDR_CORRECTED_COUNT: header_value = snapshot[69:54];
      ADDR_SELFTEST_COUNT:  header_value = snapshot[85:70];
      default:              header_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_phase <= 1'b0;
    end else if (ring_in_valid) begin
      data_phase <= ~data_phase;
    end
  end

  // Packet context, taken with the header
  // The read value is held from the header cycle so that the data flit matches the parity already sent.
  always_ff @(posedge clk) begin
    if (ring_in_valid && !data_phase) begin
      access_ours    <= header_ours;
      access_write   <= ring_in_data[9:8] == OP_WRITE;
      access_address <= ring_in_data[6:0];
      access_parity  <= ring_in_data[7];
      read_value     <= header_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Forwarding
  // ----------------------------------------------------------------------------

  always_comb begin
    out_flit = ring_in_data;
    if (!data_phase && header_ours) begin
      if (ring_in_data[9:8] == OP_READ) begin
        out_flit[9:8] = OP_READ_RESP;
        out_flit[7]   = ^header_value;
      end else begin
        out_flit[9:8] = OP_WRITE_RESP;
      end
    end else if (data_phase && access_ours && !access_write) begin
      out_flit = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_valid ? out_flit : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------

  assign write_strobe = ring_in_valid && data_phase && access_ours && access_write;

  // The header parity bit is stored as sent, over all 16 data bits
  always_ff @(posedge clk) begin
    if (reset) begin
      control           <= RESET_CONTROL[CONTROL_BITS-1:0];
      control_parity    <= ^RESET_CONTROL;
      inj_mask          <= RESET_INJ_MASK[INJ_MASK_BITS-1:0];
      inj_mask_parity   <= ^RESET_INJ_MASK;
      inj_bit           <= RESET_INJ_BIT[INJ_BIT_BITS-1:0];
      inj_bit_parity    <= ^RESET_INJ_BIT;
      inj_period        <= RESET_INJ_PERIOD;
      inj_period_parity <= ^RESET_INJ_PERIOD;
    end else if (write_strobe) begin
      case (access_address)
        ADDR_CONTROL: begin
          control        <= ring_in_data[CONTROL_BITS-1:0];
          control_parity <= access_parity;
        end
        ADDR_INJ_MASK: begin
          inj_mask        <= ring_in_data[INJ_MASK_BITS-1:0];
          inj_mask_parity <= access_parity;
        end
        ADDR_INJ_BIT: begin
          inj_bit        <= ring_in_data[INJ_BIT_BITS-1:0];
          inj_bit_parity <= access_parity;
        end
        ADDR_INJ_PERIOD: begin
          inj_period        <= ring_in_data;
          inj_period_parity <= access_parity;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_error <= 1'b0;
    end else begin
      cfg_error <= (^control ^ control_parity)
                 | (^inj_mask ^ inj_mask_parity)
                 | (^inj_bit ^ inj_bit_parity)
                 | (^inj_period ^ inj_period_parity);
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake, ring side
  // ----------------------------------------------------------------------------

  lcu_sync u_sync (
    .clk (clk),
    .d   (core_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_ack     <= 1'b0;
      ring_holding <= {^RESET_INJ_PERIOD, RESET_INJ_PERIOD,
                       ^RESET_INJ_BIT,    RESET_INJ_BIT[INJ_BIT_BITS-1:0],
                       ^RESET_INJ_MASK,   RESET_INJ_MASK[INJ_MASK_BITS-1:0],
                       ^RESET_CONTROL,    RESET_CONTROL[CONTROL_BITS-1:0]};
      snapshot     <= '0;
    end else if (req_sync != ring_ack) begin
      ring_ack     <= req_sync;
      ring_holding <= {inj_period_parity, inj_period,
                       inj_bit_parity,    inj_bit,
                       inj_mask_parity,   inj_mask,
                       control_parity,    control};
      snapshot     <= core_holding;
    end
  end

endmodule
