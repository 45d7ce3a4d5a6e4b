// ----------------------------------------------------------------------------
// lcu_tb.sv : vector-driven self-checking testbench of the unit
// ----------------------------------------------------------------------------

module lcu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_PERIOD_PS = 5000;
  localparam int RING_OFFSET_PS = 2500;
  localparam int SETTLE_PS      = 20;

  // --------------------------------------------------------------------------
  // Ports of the unit
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         lead_rb_valid;
  logic [639:0] lead_rb_data;
  logic         trail_rb_valid;
  logic [639:0] trail_rb_data;

  logic         lead_stall;
  logic         lead_rd_valid;
  logic [7:0]   lead_rd_id;
  logic [255:0] lead_rd_data;
  logic         lead_rs_flush;
  logic         lead_rs_valid;
  logic         lead_rs_last;
  logic [6:0]   lead_rs_idx0;
  logic [63:0]  lead_rs_data0;
  logic [6:0]   lead_rs_idx1;
  logic [63:0]  lead_rs_data1;

  logic         trail_stall;
  logic         trail_rd_valid;
  logic [7:0]   trail_rd_id;
  logic [255:0] trail_rd_data;
  logic         trail_rs_flush;
  logic         trail_rs_valid;
  logic         trail_rs_last;
  logic [6:0]   trail_rs_idx0;
  logic [63:0]  trail_rs_data0;
  logic [6:0]   trail_rs_idx1;
  logic [63:0]  trail_rs_data1;

  logic         l2_st0_valid;
  logic [39:0]  l2_st0_addr;
  logic [63:0]  l2_st0_data;
  logic [7:0]   l2_st0_be;
  logic [1:0]   l2_st0_attr;
  logic         l2_st1_valid;
  logic [39:0]  l2_st1_addr;
  logic [63:0]  l2_st1_data;
  logic [7:0]   l2_st1_be;
  logic [1:0]   l2_st1_attr;

  logic         l2_ld0_valid;
  logic [39:0]  l2_ld0_addr;
  logic [1:0]   l2_ld0_size;
  logic [1:0]   l2_ld0_attr;
  logic [7:0]   l2_ld0_id;
  logic         l2_ld1_valid;
  logic [39:0]  l2_ld1_addr;
  logic [1:0]   l2_ld1_size;
  logic [1:0]   l2_ld1_attr;
  logic [7:0]   l2_ld1_id;

  logic [1:0]   l2_credit_st;
  logic [1:0]   l2_credit_ld;
  logic         l2_rd_valid;
  logic [7:0]   l2_rd_id;
  logic [255:0] l2_rd_data;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [5:0]   ring_node_id;

  logic         alarm_p;
  logic         alarm_n;

  lcu dut (.*);

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0]  control;
    logic [15:0]  lead_index;
    logic [15:0]  trail_index;
    logic [7:0]   rd_id;
    logic [15:0]  rd_index;
    logic [15:0]  flags;
    logic [7:0]   lead_rd_id;
    logic [7:0]   trail_rd_id;
    logic [15:0]  lead_rd_index;
    logic [15:0]  trail_rd_index;
    logic [15:0]  lead_rs_idx;
    logic [15:0]  trail_rs_idx;
    logic [15:0]  lead_rs_index;
    logic [15:0]  trail_rs_index;
    logic [113:0] store0;
    logic [113:0] store1;
    logic [51:0]  load0;
    logic [51:0]  load1;
  } core_row_t;

  typedef struct packed {
    logic [7:0]   control;
    logic [15:0]  data;
    logic [5:0]   node_id;
    logic [7:0]   flags;
    logic [15:0]  out_data;
  } ring_row_t;

  // Core row control bits
  localparam int C_RST_N       = 0;
  localparam int C_LEAD_VALID  = 1;
  localparam int C_TRAIL_VALID = 2;
  localparam int C_CREDIT_ST   = 3;
  localparam int C_CREDIT_LD   = 5;
  localparam int C_RD_VALID    = 7;
  localparam int C_TEST_MODE   = 8;
  localparam int C_SCAN_EN     = 9;
  localparam int C_COMPARE     = 12;
  localparam int C_WINDOW      = 13;
  localparam int C_MARKER      = 14;

  // Ring row control bits
  localparam int R_RST_N   = 0;
  localparam int R_VALID   = 1;
  localparam int R_COMPARE = 4;

  logic [639:0] bundle_table [];
  logic [255:0] read_table   [];
  logic [127:0] beat_table   [];
  core_row_t    core_rows    [];
  ring_row_t    ring_rows    [];

  int  period_ps;
  int  vector_period_ps;
  int  core_count;
  int  ring_count;
  bit  ring_done;

  // --------------------------------------------------------------------------
  // Results and figures
  // --------------------------------------------------------------------------

  int     mismatches;
  int     report_limit;
  int     errors;
  int     window_cycles;
  int     window_bundles;
  int     window_stores;
  int     floor_bundles;
  int     floor_stores;
  bit     lead_stall_seen [];
  int     pending_markers [$];
  int     latency_worst;
  int     latency_count;
  int     flush_cycle;
  int     restore_worst;
  int     restore_count;

  task automatic report(input string domain, input int cycle, input string name,
                        input logic [255:0] got, input logic [255:0] expected);
    mismatches++;
    if (mismatches <= report_limit)
      $display("MISMATCH %s cycle %0d %s: expected %0h, got %0h", domain, cycle, name, expected, got);
  endtask

  task automatic check_bit(input int cycle, input string name, input logic got, input logic expected);
    if (got !== expected)
      report("core", cycle, name, 256'(got), 256'(expected));
  endtask

  task automatic check_word(input int cycle, input string name, input logic [255:0] got,
                            input logic [255:0] expected);
    if (got !== expected)
      report("core", cycle, name, got, expected);
  endtask

  function automatic logic [255:0] read_entry(input logic [15:0] index);
    if (32'(index) < read_table.size())
      return read_table[index];
    return '1;
  endfunction

  function automatic logic [127:0] beat_entry(input logic [15:0] index);
    if (32'(index) < beat_table.size())
      return beat_table[index];
    return '1;
  endfunction

  function automatic logic [639:0] bundle_entry(input logic [15:0] index);
    if (32'(index) < bundle_table.size())
      return bundle_table[index];
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Vector file reader
  // --------------------------------------------------------------------------

  // Number of hexadecimal fields in a row, or -1 for any other character. The
  // count is taken here because $sscanf may report a short row as end of input.
  function automatic int hex_fields(input string text);
    int  count;
    bit  in_field;
    byte letter;

    count    = 0;
    in_field = 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      letter = text[index];
      if (letter == " " || letter == "\t" || letter == "\n" || letter == "\r") begin
        in_field = 1'b0;
      end else if ((letter >= "0" && letter <= "9") || (letter >= "a" && letter <= "f")
                   || (letter >= "A" && letter <= "F")) begin
        if (!in_field)
          count++;
        in_field = 1'b1;
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  task automatic load_vectors(input string path, output bit ok);
    int           fd;
    int           code;
    byte          kind;
    string        line;
    int           stagger;
    int           bundles;
    int           reads;
    int           beats;
    int           flips;
    int           bundle_fill;
    int           read_fill;
    int           beat_fill;
    int           core_fill;
    int           ring_fill;
    logic [639:0] wide;
    logic [255:0] read_value;
    logic [127:0] beat_value;
    logic [31:0]  field [18];
    int           count;
    longint       cycle;
    string        tag;
    int unsigned  address;
    logic [63:0]  mask;

    ok = 1'b0;
    bundle_fill = 0;
    read_fill   = 0;
    beat_fill   = 0;
    core_fill   = 0;
    ring_fill   = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;

    forever begin
      code = $fscanf(fd, " %c", kind);
      if (code != 1)
        break;
      case (kind)
        "#": code = $fgets(line, fd);
        "P": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d", vector_period_ps, stagger, core_count,
                         ring_count, bundles, reads, beats, flips);
          if (code != 8) begin
            $display("ERROR %s: bad P line", path);
            return;
          end
          bundle_table = new[bundles];
          read_table   = new[reads];
          beat_table   = new[beats];
          core_rows    = new[core_count];
          ring_rows    = new[ring_count];
          $display("vectors %s: stagger %0d, %0d core cycles, %0d ring cycles, %0d flips", path,
                   stagger, core_count, ring_count, flips);
        end
        "W": begin
          code = $fscanf(fd, "%d %d", floor_bundles, floor_stores);
          if (code != 2) begin
            $display("ERROR %s: bad W line", path);
            return;
          end
        end
        "B": begin
          code = $fscanf(fd, "%h", wide);
          if (code != 1 || bundle_fill >= bundle_table.size()) begin
            $display("ERROR %s: bad B line %0d", path, bundle_fill);
            return;
          end
          bundle_table[bundle_fill++] = wide;
        end
        "D": begin
          code = $fscanf(fd, "%h", read_value);
          if (code != 1 || read_fill >= read_table.size()) begin
            $display("ERROR %s: bad D line %0d", path, read_fill);
            return;
          end
          read_table[read_fill++] = read_value;
        end
        "S": begin
          code = $fscanf(fd, "%h", beat_value);
          if (code != 1 || beat_fill >= beat_table.size()) begin
            $display("ERROR %s: bad S line %0d", path, beat_fill);
            return;
          end
          beat_table[beat_fill++] = beat_value;
        end
        "F": begin
          code = $fscanf(fd, "%d %s %h %h", cycle, tag, address, mask);
          if (code != 4) begin
            $display("ERROR %s: bad F line", path);
            return;
          end
          lcu_tb_pkg::flip_cycle.push_back(cycle);
          lcu_tb_pkg::flip_tag.push_back(tag);
          lcu_tb_pkg::flip_address.push_back(address);
          lcu_tb_pkg::flip_mask.push_back(mask);
        end
        "C": begin
          core_row_t row;
          logic [113:0] store0;
          logic [113:0] store1;
          logic [51:0]  load0;
          logic [51:0]  load1;
          // Zero fields at the end of a row are left out of the file
          field   = '{default: '0};
          store0  = '0;
          store1  = '0;
          load0   = '0;
          load1   = '0;
          code = $fgets(line, fd);
          count = hex_fields(line);
          code = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                         field[0], field[1], field[2], field[3], field[4], field[5], field[6],
                         field[7], field[8], field[9], field[10], field[11], field[12], field[13],
                         store0, store1, load0, load1);
          if (count < 1 || count > 18 || core_fill >= core_rows.size()) begin
            $display("ERROR %s: bad C line %0d", path, core_fill);
            return;
          end
          row.control        = field[0][15:0];
          row.lead_index     = field[1][15:0];
          row.trail_index    = field[2][15:0];
          row.rd_id          = field[3][7:0];
          row.rd_index       = field[4][15:0];
          row.flags          = field[5][15:0];
          row.lead_rd_id     = field[6][7:0];
          row.trail_rd_id    = field[7][7:0];
          row.lead_rd_index  = field[8][15:0];
          row.trail_rd_index = field[9][15:0];
          row.lead_rs_idx    = field[10][15:0];
          row.trail_rs_idx   = field[11][15:0];
          row.lead_rs_index  = field[12][15:0];
          row.trail_rs_index = field[13][15:0];
          row.store0         = store0;
          row.store1         = store1;
          row.load0          = load0;
          row.load1          = load1;
          core_rows[core_fill++] = row;
        end
        "R": begin
          ring_row_t row;
          code = $fscanf(fd, "%h %h %h %h %h", field[0], field[1], field[2], field[3], field[4]);
          if (code != 5 || ring_fill >= ring_rows.size()) begin
            $display("ERROR %s: bad R line %0d", path, ring_fill);
            return;
          end
          row.control  = field[0][7:0];
          row.data     = field[1][15:0];
          row.node_id  = field[2][5:0];
          row.flags    = field[3][7:0];
          row.out_data = field[4][15:0];
          ring_rows[ring_fill++] = row;
        end
        "E": break;
        default: begin
          $display("ERROR %s: unknown record '%c'", path, kind);
          return;
        end
      endcase
    end
    $fclose(fd);

    if (kind != "E" || bundle_fill != bundle_table.size() || read_fill != read_table.size()
        || beat_fill != beat_table.size() || core_fill != core_count || ring_fill != ring_count
        || lcu_tb_pkg::flip_tag.size() != flips || core_count == 0) begin
      $display("ERROR %s: truncated vectors", path);
      return;
    end
    ok = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Core domain: drive, compare, measure
  // --------------------------------------------------------------------------

  task automatic drive_core(input int cycle);
    core_row_t row;
    row = core_rows[cycle];
    lcu_tb_pkg::core_cycle = longint'(cycle);
    rst_n          = row.control[C_RST_N];
    test_mode      = row.control[C_TEST_MODE];
    scan_en        = row.control[C_SCAN_EN];
    scan_in        = '0;
    lead_rb_valid  = row.control[C_LEAD_VALID];
    lead_rb_data   = bundle_entry(row.lead_index);
    trail_rb_valid = row.control[C_TRAIL_VALID];
    trail_rb_data  = bundle_entry(row.trail_index);
    l2_credit_st   = row.control[C_CREDIT_ST +: 2];
    l2_credit_ld   = row.control[C_CREDIT_LD +: 2];
    l2_rd_valid    = row.control[C_RD_VALID];
    l2_rd_id       = row.rd_id;
    l2_rd_data     = read_entry(row.rd_index);
  endtask

  task automatic compare_core(input int cycle);
    core_row_t    row;
    logic [15:0]  flags;
    logic [127:0] lead_beat;
    logic [127:0] trail_beat;
    row   = core_rows[cycle];
    flags = row.flags;
    if (!row.control[C_COMPARE])
      return;

    check_bit(cycle, "lead_stall", lead_stall, flags[0]);
    check_bit(cycle, "trail_stall", trail_stall, flags[1]);
    check_bit(cycle, "alarm_p", alarm_p, flags[2]);
    check_bit(cycle, "alarm_n", alarm_n, flags[3]);
    check_bit(cycle, "lead_rd_valid", lead_rd_valid, flags[4]);
    check_bit(cycle, "trail_rd_valid", trail_rd_valid, flags[5]);
    check_bit(cycle, "lead_rs_flush", lead_rs_flush, flags[6]);
    check_bit(cycle, "lead_rs_valid", lead_rs_valid, flags[7]);
    check_bit(cycle, "lead_rs_last", lead_rs_last, flags[8]);
    check_bit(cycle, "trail_rs_flush", trail_rs_flush, flags[9]);
    check_bit(cycle, "trail_rs_valid", trail_rs_valid, flags[10]);
    check_bit(cycle, "trail_rs_last", trail_rs_last, flags[11]);
    check_bit(cycle, "l2_st0_valid", l2_st0_valid, flags[12]);
    check_bit(cycle, "l2_st1_valid", l2_st1_valid, flags[13]);
    check_bit(cycle, "l2_ld0_valid", l2_ld0_valid, flags[14]);
    check_bit(cycle, "l2_ld1_valid", l2_ld1_valid, flags[15]);

    check_word(cycle, "lead_rd_id", 256'(lead_rd_id), 256'(row.lead_rd_id));
    check_word(cycle, "lead_rd_data", lead_rd_data, read_entry(row.lead_rd_index));
    check_word(cycle, "trail_rd_id", 256'(trail_rd_id), 256'(row.trail_rd_id));
    check_word(cycle, "trail_rd_data", trail_rd_data, read_entry(row.trail_rd_index));

    lead_beat  = beat_entry(row.lead_rs_index);
    trail_beat = beat_entry(row.trail_rs_index);
    check_word(cycle, "lead_rs_idx0", 256'(lead_rs_idx0), 256'(row.lead_rs_idx[6:0]));
    check_word(cycle, "lead_rs_idx1", 256'(lead_rs_idx1), 256'(row.lead_rs_idx[14:8]));
    check_word(cycle, "lead_rs_data0", 256'(lead_rs_data0), 256'(lead_beat[63:0]));
    check_word(cycle, "lead_rs_data1", 256'(lead_rs_data1), 256'(lead_beat[127:64]));
    check_word(cycle, "trail_rs_idx0", 256'(trail_rs_idx0), 256'(row.trail_rs_idx[6:0]));
    check_word(cycle, "trail_rs_idx1", 256'(trail_rs_idx1), 256'(row.trail_rs_idx[14:8]));
    check_word(cycle, "trail_rs_data0", 256'(trail_rs_data0), 256'(trail_beat[63:0]));
    check_word(cycle, "trail_rs_data1", 256'(trail_rs_data1), 256'(trail_beat[127:64]));

    check_word(cycle, "l2_st0_attr", 256'(l2_st0_attr), 256'(row.store0[113:112]));
    check_word(cycle, "l2_st0_be", 256'(l2_st0_be), 256'(row.store0[111:104]));
    check_word(cycle, "l2_st0_addr", 256'(l2_st0_addr), 256'(row.store0[103:64]));
    check_word(cycle, "l2_st0_data", 256'(l2_st0_data), 256'(row.store0[63:0]));
    check_word(cycle, "l2_st1_attr", 256'(l2_st1_attr), 256'(row.store1[113:112]));
    check_word(cycle, "l2_st1_be", 256'(l2_st1_be), 256'(row.store1[111:104]));
    check_word(cycle, "l2_st1_addr", 256'(l2_st1_addr), 256'(row.store1[103:64]));
    check_word(cycle, "l2_st1_data", 256'(l2_st1_data), 256'(row.store1[63:0]));

    check_word(cycle, "l2_ld0_id", 256'(l2_ld0_id), 256'(row.load0[51:44]));
    check_word(cycle, "l2_ld0_attr", 256'(l2_ld0_attr), 256'(row.load0[43:42]));
    check_word(cycle, "l2_ld0_size", 256'(l2_ld0_size), 256'(row.load0[41:40]));
    check_word(cycle, "l2_ld0_addr", 256'(l2_ld0_addr), 256'(row.load0[39:0]));
    check_word(cycle, "l2_ld1_id", 256'(l2_ld1_id), 256'(row.load1[51:44]));
    check_word(cycle, "l2_ld1_attr", 256'(l2_ld1_attr), 256'(row.load1[43:42]));
    check_word(cycle, "l2_ld1_size", 256'(l2_ld1_size), 256'(row.load1[41:40]));
    check_word(cycle, "l2_ld1_addr", 256'(l2_ld1_addr), 256'(row.load1[39:0]));
  endtask

  // Figures come from the unit's own pins, so they hold for any netlist
  task automatic measure_core(input int cycle);
    core_row_t row;
    bit        both_stalled;
    row = core_rows[cycle];
    lead_stall_seen[cycle] = lead_stall;

    if (row.control[C_WINDOW]) begin
      window_cycles++;
      if (row.control[C_LEAD_VALID] && cycle >= 3 && !lead_stall_seen[cycle - 3])
        window_bundles++;
      window_stores += int'(l2_st0_valid) + int'(l2_st1_valid);
    end

    if (row.control[C_MARKER])
      pending_markers.push_back(cycle);
    both_stalled = lead_stall && trail_stall;
    if (pending_markers.size() > 0 && both_stalled && (lead_rs_flush || alarm_p)) begin
      while (pending_markers.size() > 0) begin
        int latency;
        latency = cycle - pending_markers.pop_front();
        latency_count++;
        if (latency > latency_worst)
          latency_worst = latency;
      end
    end

    if (lead_rs_flush)
      flush_cycle = cycle;
    if (trail_rs_valid && trail_rs_last && flush_cycle >= 0) begin
      restore_count++;
      if (cycle - flush_cycle + 1 > restore_worst)
        restore_worst = cycle - flush_cycle + 1;
      flush_cycle = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring domain: drive and compare
  // --------------------------------------------------------------------------

  task automatic drive_ring(input int cycle);
    ring_row_t row;
    row = ring_rows[cycle];
    ring_rst_n    = row.control[R_RST_N];
    ring_in_valid = row.control[R_VALID];
    ring_in_data  = row.data;
    ring_node_id  = row.node_id;
  endtask

  task automatic compare_ring(input int cycle);
    ring_row_t row;
    row = ring_rows[cycle];
    if (!row.control[R_COMPARE])
      return;
    if (ring_out_valid !== row.flags[0])
      report("ring", cycle, "ring_out_valid", 256'(ring_out_valid), 256'(row.flags[0]));
    if (ring_out_data !== row.out_data)
      report("ring", cycle, "ring_out_data", 256'(ring_out_data), 256'(row.out_data));
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Core edges at k * period, ring edges at 5000 * j + 2500 ps
  task automatic run_core_clock();
    #(period_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #((period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_ring_clock();
    #(RING_OFFSET_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps);
      ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  endtask

  task automatic run_watchdog();
    longint limit_ps;
    limit_ps = longint'(core_count) + 100;
    limit_ps = limit_ps * period_ps;
    #(limit_ps * 1ps);
    stop("watchdog: the run did not end in time");
  endtask

  // --------------------------------------------------------------------------
  // Ring sequence
  // --------------------------------------------------------------------------

  task automatic run_ring();
    for (int cycle = 0; cycle < ring_count; cycle++) begin
      drive_ring(cycle);
      if (cycle == 0)
        #((RING_OFFSET_PS - SETTLE_PS) * 1ps);
      else
        #((RING_PERIOD_PS - 2 * SETTLE_PS) * 1ps);
      compare_ring(cycle);
      #((2 * SETTLE_PS) * 1ps);
    end
    ring_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  // The calling process must not go on, because $finish only takes effect at the
  // end of the time step
  task automatic stop(input string reason);
    $display("ERROR %s", reason);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  initial begin
    string test;
    string path;
    real   period_ns;
    bit    ok;

    // Every bench variable is set here, because gate simulation starts them random
    mismatches     = 0;
    errors         = 0;
    window_cycles  = 0;
    window_bundles = 0;
    window_stores  = 0;
    floor_bundles  = -1;
    floor_stores   = -1;
    latency_worst  = -1;
    latency_count  = 0;
    flush_cycle    = -1;
    restore_worst  = -1;
    restore_count  = 0;
    ring_done      = 1'b0;
    period_ps      = 0;
    core_count     = 0;
    ring_count     = 0;
    lcu_tb_pkg::core_cycle = -1;
    pending_markers.delete();

    core_clk       = 1'b0;
    ring_clk       = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    lead_rb_valid  = 1'b0;
    lead_rb_data   = '0;
    trail_rb_valid = 1'b0;
    trail_rb_data  = '0;
    l2_credit_st   = '0;
    l2_credit_ld   = '0;
    l2_rd_valid    = 1'b0;
    l2_rd_id       = '0;
    l2_rd_data     = '0;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_node_id   = '0;

    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 10;
    if (!$value$plusargs("test=%s", test))
      stop("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      stop("no +period_ns given");
    path = {"tests/cases/", test, ".vec"};
    load_vectors(path, ok);
    if (!ok)
      stop({"cannot use ", path});

    // The vectors fix the order of core and ring edges, so the period must match them
    if ($rtoi(period_ns * 1000.0 + 0.5) != vector_period_ps)
      stop($sformatf("+period_ns=%f, but the vectors were generated for %0d ps", period_ns,
                     vector_period_ps));
    lead_stall_seen = new[core_count];
    period_ps = vector_period_ps;

    fork
      run_core_clock();
      run_ring_clock();
      run_ring();
      run_watchdog();
    join_none

    for (int cycle = 0; cycle < core_count; cycle++) begin
      drive_core(cycle);
      #((period_ps - SETTLE_PS - (cycle == 0 ? 0 : SETTLE_PS)) * 1ps);
      compare_core(cycle);
      measure_core(cycle);
      #((2 * SETTLE_PS) * 1ps);
    end
    wait (ring_done);

    if (pending_markers.size() > 0) begin
      $display("ERROR %0d mismatching bundles never stalled both cores", pending_markers.size());
      errors++;
    end

    $display("test %s: %0d core cycles, %0d ring cycles, %0d mismatches", test, core_count,
             ring_count, mismatches);
    if (window_cycles > 0) begin
      $display("FIGURE bundles_per_kcycle %0d", window_bundles * 1000 / window_cycles);
      $display("stores released per 1000 cycles: %0d", window_stores * 1000 / window_cycles);
    end

    // Rate floor of the sustained workload, measured at the pins
    if (floor_bundles >= 0) begin
      if (window_cycles == 0) begin
        $display("ERROR the run has a rate floor but no window");
        errors++;
      end else if (window_bundles * 1000 / window_cycles < floor_bundles
                   || window_stores * 1000 / window_cycles < floor_stores) begin
        $display("ERROR %0d bundles and %0d stores per 1000 cycles, below the floor of %0d and %0d",
                 window_bundles * 1000 / window_cycles, window_stores * 1000 / window_cycles,
                 floor_bundles, floor_stores);
        errors++;
      end
    end
    if (latency_count > 0)
      $display("FIGURE stall_latency_cycles %0d", latency_worst);
    if (restore_count > 0)
      $display("FIGURE restore_cycles %0d", restore_worst);

    if (mismatches == 0 && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
