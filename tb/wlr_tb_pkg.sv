// Etawah-WLR testbench package

`timescale 1ns / 1ps

package wlr_tb_pkg;

  // Sizes from the interface
  localparam int CHANNELS = 4;
  localparam int REGIONS = 8;
  localparam int REGION_BITS = $clog2(REGIONS);
  localparam int OFFSET_BITS = 26 - REGION_BITS;
  localparam int SLOT_BITS = OFFSET_BITS + 1;
  localparam int LINES = 1 << OFFSET_BITS;
  localparam logic [31:0] START_MASK = 32'(LINES - 1);
  localparam logic [31:0] GAP_MASK = 32'(2 * LINES - 1);
  localparam int SPARE_LINES = 2048;
  localparam int SPARE_ROWS = 256;
  localparam int SPARE_BANKS = 4;
  localparam int RSP_CREDITS = 8;
  localparam int DEAD_CREDITS = 4;
  localparam int MAX_READS = 64;
  localparam int INIT_CYCLES = 256;
  localparam int COMMAND_CREDIT_EDGE = 5;
  localparam int MACROS = 27;

  // Media areas and operations
  localparam logic [1:0] AREA_DATA = 2'd0;
  localparam logic [1:0] AREA_GAP = 2'd1;
  localparam logic [1:0] AREA_SPARE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_WRITE_BAD = 2'd2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_ERROR = 12'h003;
  localparam logic [11:0] REG_GAP_INTERVAL = 12'h004;
  localparam logic [11:0] REG_KEY0 = 12'h008;
  localparam logic [11:0] REG_KEY1 = 12'h009;
  localparam logic [11:0] REG_KEY2 = 12'h00A;
  localparam logic [11:0] REG_DROPPED = 12'h010;
  localparam logic [11:0] REG_FREE_COUNT = 12'h011;
  localparam logic [11:0] REG_LOG_COUNT = 12'h012;
  localparam logic [11:0] REG_IND_SELECT = 12'h020;
  localparam logic [11:0] REG_IND_DATA = 12'h021;
  localparam logic [31:0] ID_VALUE = 32'h574C5201;

  // Status and error bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_BIST_ACTIVE = 2;
  localparam int ERROR_REFUSED = 0;
  localparam int ERROR_INSTALL = 1;
  localparam int ERROR_POOL_EMPTY = 2;
  localparam int ERROR_SPARE_DEAD = 3;
  localparam int ERROR_PARITY = 4;
  localparam int ERROR_ECC = 5;

  // Indirect targets
  localparam int TARGET_START = 0;
  localparam int TARGET_GAP = 1;
  localparam int TARGET_COUNT = 2;
  localparam int TARGET_SPARE = 3;
  localparam int TARGET_FREE_ENTRY = 4;
  localparam int TARGET_FREE_POINTER = 5;
  localparam int TARGET_LOG_RECORD = 6;
  localparam int TARGET_LOG_POINTER = 7;

  // Retirement outcomes
  localparam logic [2:0] OUTCOME_RETIRED = 3'd0;
  localparam logic [2:0] OUTCOME_REFUSED = 3'd1;
  localparam logic [2:0] OUTCOME_POOL_EMPTY = 3'd2;
  localparam logic [2:0] OUTCOME_SPARE_DEAD = 3'd3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_START = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BIST_SELECT = 4'hA;
  localparam logic [3:0] IR_BIST_SIGNATURE = 4'hB;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1574C001;

  // Address mapping

  function automatic logic [13:0] round_function(logic [13:0] x, logic [13:0] key);
    logic [13:0] result;
    for (int i = 0; i < 14; i++) begin
      result[i] = x[(i + 1) % 14] ^ (x[(i + 2) % 14] & key[i])
                ^ (x[(i + 5) % 14] & x[(i + 9) % 14]) ^ key[(i + 3) % 14];
    end
    return result;
  endfunction

  function automatic logic [27:0] feistel(logic [27:0] address, logic [13:0] key0,
                                          logic [13:0] key1, logic [13:0] key2);
    logic [13:0] left;
    logic [13:0] right;
    logic [13:0] next_right;
    logic [13:0] keys [3];
    keys[0] = key0;
    keys[1] = key1;
    keys[2] = key2;
    left = address[27:14];
    right = address[13:0];
    for (int r = 0; r < 3; r++) begin
      next_right = left ^ round_function(right, keys[r]);
      left = right;
      right = next_right;
    end
    return {left, right};
  endfunction

  function automatic logic [27:0] feistel_inverse(logic [27:0] permuted, logic [13:0] key0,
                                                  logic [13:0] key1, logic [13:0] key2);
    logic [13:0] left;
    logic [13:0] right;
    logic [13:0] previous_left;
    logic [13:0] keys [3];
    keys[0] = key0;
    keys[1] = key1;
    keys[2] = key2;
    left = permuted[27:14];
    right = permuted[13:0];
    for (int r = 2; r >= 0; r--) begin
      previous_left = right ^ round_function(left, keys[r]);
      right = left;
      left = previous_left;
    end
    return {left, right};
  endfunction

  // Map a line offset to its slot
  function automatic logic [23:0] startgap_slot(logic [23:0] offset, logic [23:0] start,
                                                logic [23:0] gap, int lines = LINES);
    longint slot;
    slot = (longint'(offset) + longint'(start)) % lines;
    if (slot >= longint'(gap)) slot = slot + 1;
    return 24'(slot);
  endfunction

  // Map a slot back to its line offset
  // The slot that holds no line returns -1.
  function automatic longint startgap_offset(logic [23:0] slot, logic [23:0] start,
                                             logic [23:0] gap, int lines = LINES);
    longint position;
    if (slot == gap) return -1;
    position = (slot > gap) ? longint'(slot) - 1 : longint'(slot);
    return (position - longint'(start) + lines) % lines;
  endfunction

  function automatic logic [7:0] spare_hash(int bank, logic [18:0] tag);
    case (bank)
      0: return tag[7:0];
      1: return tag[15:8];
      2: return {tag[2:0], tag[18:14]} ^ tag[10:3];
      default: return tag[7:0] ^ tag[15:8] ^ {5'b0, tag[18:16]};
    endcase
  endfunction

  function automatic logic [7:0] spare_row(int bank, logic [26:0] slot_address);
    return slot_address[7:0] ^ spare_hash(bank, slot_address[26:8]);
  endfunction

  // Recover an entry's slot address
  function automatic logic [26:0] spare_entry_slot(int bank, logic [7:0] row, logic [31:0] entry);
    logic [18:0] tag;
    tag = entry[30:12];
    return {tag, row ^ spare_hash(bank, tag)};
  endfunction

  function automatic logic [31:0] spare_entry(logic [26:0] slot_address, logic [10:0] spare_id);
    logic [31:0] entry;
    entry = {1'b1, slot_address[26:8], spare_id, 1'b0};
    entry[0] = ^entry[31:1];
    return entry;
  endfunction

  function automatic bit spare_entry_ok(logic [31:0] entry);
    return entry[31] && (^entry == 1'b0);
  endfunction

  // Hamming positions of the ID bits
  function automatic int secded_position(int index);
    int positions [11] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};
    return positions[index];
  endfunction

  function automatic logic [15:0] secded_encode(logic [10:0] spare_id);
    logic [4:0] check;
    check = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 11; i++) begin
        if ((secded_position(i) >> j) & 1) check[j] ^= spare_id[i];
      end
    end
    check[4] = ^{spare_id, check[3:0]};
    return {check, spare_id};
  endfunction

  // Slot addresses and channel-local addresses
  // A slot address is {region, slot} with slot N the gap line, and a channel-local address is {region, offset}.
  function automatic logic [26:0] slot_address(int region, longint slot);
    return {REGION_BITS'(region), SLOT_BITS'(slot)};
  endfunction

  function automatic int slot_region(logic [26:0] slot_address);
    return int'(slot_address[26:SLOT_BITS]);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(logic [26:0] slot_address);
    return slot_address[SLOT_BITS-1:0];
  endfunction

  function automatic logic [25:0] local_line(int region, longint offset);
    return {REGION_BITS'(region), OFFSET_BITS'(offset)};
  endfunction

  function automatic int local_region(logic [25:0] local_address);
    return int'(local_address[25:OFFSET_BITS]);
  endfunction

  // Media address of an unretired slot
  function automatic logic [27:0] slot_media(logic [26:0] slot_address);
    logic [REGION_BITS-1:0] region;
    logic [SLOT_BITS-1:0] slot;
    region = slot_address[26:SLOT_BITS];
    slot = slot_address[SLOT_BITS-1:0];
    if (slot == SLOT_BITS'(LINES)) return {AREA_GAP, (26 - REGION_BITS)'(0), region};
    return {AREA_DATA, region, slot[OFFSET_BITS-1:0]};
  endfunction

  function automatic logic [27:0] spare_media(logic [10:0] spare_id);
    return {AREA_SPARE, 15'b0, spare_id};
  endfunction

  // Slot named by a media address
  function automatic logic [26:0] media_slot(logic [27:0] media_address);
    if (media_address[27:26] == AREA_GAP) return slot_address(int'(media_address[REGION_BITS-1:0]), LINES);
    return {media_address[25:OFFSET_BITS], 1'b0, media_address[OFFSET_BITS-1:0]};
  endfunction

  function automatic bit media_address_valid(logic [27:0] media_address);
    case (media_address[27:26])
      AREA_DATA: return 1'b1;
      AREA_GAP: return media_address[25:REGION_BITS] == '0;
      AREA_SPARE: return media_address[25:11] == '0;
      default: return 1'b0;
    endcase
  endfunction

  // Clocks, resets, register port and TAP
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  real tck_stretch_ns = 0.0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  bit trst_by_clk = 1'b0;

  // Random numbers, reporting and run control

  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int errors = 0;
  int error_limit = 25;
  longint cycle = 0;
  bit verbose = 1'b0;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32 * i +: 32] = random32();
    return line;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Unit state as set or observed

  logic [13:0] keys [3] = '{default: '0};
  int gap_interval = 100;
  bit unit_enabled = 1'b0;
  bit ready_forbidden = 1'b1;
  bit dead_credit_forbidden = 1'b0;

  logic [OFFSET_BITS-1:0] region_start [CHANNELS][REGIONS];
  logic [SLOT_BITS-1:0] region_gap [CHANNELS][REGIONS];
  int region_count [CHANNELS][REGIONS];
  int moves_due [CHANNELS][REGIONS];
  int moves_done [CHANNELS][REGIONS];
  int host_writes [CHANNELS][REGIONS];
  bit move_active [CHANNELS][REGIONS];

  // Spare table by channel and slot
  logic [10:0] spare_map [bit [28:0]];

  // Expected retirements and outcomes
  logic [26:0] retire_pending [CHANNELS][$];
  logic [9:0] retire_place [CHANNELS][$];
  int installs_refused [CHANNELS] = '{default: 0};
  int free_ids [$];
  logic [31:0] log_expected [$];
  bit log_known = 1'b1;
  int dropped_expected [CHANNELS] = '{default: 0};
  int retirements_done [CHANNELS] = '{default: 0};
  int reset_grace = 3;
  int moves_total [CHANNELS] = '{default: 0};

  function automatic int effective_interval(int value);
    return (value < 2) ? 2 : value;
  endfunction

  function automatic void reset_regions();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < REGIONS; r++) begin
        region_start[c][r] = '0;
        region_gap[c][r] = SLOT_BITS'(LINES);
        region_count[c][r] = 0;
        moves_due[c][r] = 0;
        moves_done[c][r] = 0;
        host_writes[c][r] = 0;
        move_active[c][r] = 1'b0;
      end
    end
  endfunction

  // Spare table as the install rule leaves it
  // The place of each install is predicted when its report is sent, since a partition takes its reports one at a
  // time and in order, and nothing else writes the table meanwhile.
  logic [31:0] table_word [CHANNELS][SPARE_BANKS][SPARE_ROWS];

  function automatic void clear_table();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < SPARE_BANKS; b++) begin
        for (int r = 0; r < SPARE_ROWS; r++) table_word[c][b][r] = '0;
      end
    end
  endfunction

  // Reserve a place for a slot
  // The first free candidate in bank order is taken. Otherwise the first occupant in bank order with a free
  // alternative moves to its first free alternative and leaves its place. Returns 0 when the install is refused.
  function automatic bit table_reserve(int channel, logic [26:0] slot, output logic [9:0] place);
    place = '0;
    for (int b = 0; b < SPARE_BANKS; b++) begin
      logic [7:0] row = spare_row(b, slot);
      if (!table_word[channel][b][row][31]) begin
        place = {2'(b), row};
        return 1'b1;
      end
    end
    for (int b = 0; b < SPARE_BANKS; b++) begin
      logic [7:0] row = spare_row(b, slot);
      logic [31:0] word = table_word[channel][b][row];
      logic [26:0] occupant = spare_entry_slot(b, row, word);
      for (int other = 0; other < SPARE_BANKS; other++) begin
        logic [7:0] alternative = spare_row(other, occupant);
        if (other != b && !table_word[channel][other][alternative][31]) begin
          table_word[channel][other][alternative] = word;
          table_word[channel][b][row] = '0;
          place = {2'(b), row};
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void reset_free_list();
    free_ids.delete();
    for (int i = 0; i < SPARE_LINES; i++) free_ids.push_back(i);
    spare_map.delete();
    clear_table();
    for (int c = 0; c < CHANNELS; c++) begin
      retire_pending[c].delete();
      retire_place[c].delete();
    end
  endfunction

  // Clear what a core reset clears
  function automatic void reset_unit_model();
    reset_regions();
    reset_free_list();
    keys = '{default: '0};
    gap_interval = 100;
    unit_enabled = 1'b0;
    log_expected.delete();
    log_known = 1'b1;
    dropped_expected = '{default: 0};
  endfunction

  // Map a channel-local address
  function automatic logic [26:0] local_slot(int channel, logic [25:0] local_address);
    int region;
    logic [23:0] slot;
    region = local_region(local_address);
    slot = startgap_slot(24'(local_address[OFFSET_BITS-1:0]), 24'(region_start[channel][region]),
                         24'(region_gap[channel][region]));
    return slot_address(region, slot);
  endfunction

  function automatic logic [27:0] translate_slot(int channel, logic [26:0] slot_address);
    bit [28:0] key;
    key = {2'(channel), slot_address};
    if (spare_map.exists(key)) return spare_media(spare_map[key]);
    return slot_media(slot_address);
  endfunction

  function automatic logic [27:0] local_media(int channel, logic [25:0] local_address);
    return translate_slot(channel, local_slot(channel, local_address));
  endfunction

  function automatic logic [27:0] permute(logic [27:0] host_address);
    return feistel(host_address, keys[0], keys[1], keys[2]);
  endfunction

  function automatic logic [27:0] host_of_local(int channel, logic [25:0] local_address);
    return feistel_inverse({2'(channel), local_address}, keys[0], keys[1], keys[2]);
  endfunction

  // Find the host line in a slot
  // The slot that holds no line returns all ones.
  function automatic logic [27:0] host_at_slot(int channel, logic [26:0] slot_address);
    int region;
    longint offset;
    region = slot_region(slot_address);
    offset = startgap_offset(24'(slot_number(slot_address)), 24'(region_start[channel][region]),
                             24'(region_gap[channel][region]));
    if (offset < 0) return '1;
    return host_of_local(channel, local_line(region, offset));
  endfunction

  // Slots of a region's next move
  function automatic logic [26:0] move_source(int channel, int region);
    longint gap;
    gap = longint'(region_gap[channel][region]);
    if (gap == 0) return slot_address(region, LINES);
    return slot_address(region, gap - 1);
  endfunction

  function automatic logic [26:0] move_destination(int channel, int region);
    longint gap;
    gap = longint'(region_gap[channel][region]);
    if (gap == 0) return slot_address(region, 0);
    return slot_address(region, gap);
  endfunction

  function automatic void apply_move(int channel, int region);
    if (region_gap[channel][region] == 0) begin
      region_start[channel][region] = OFFSET_BITS'((longint'(region_start[channel][region]) + 1) % LINES);
      region_gap[channel][region] = SLOT_BITS'(LINES);
    end else begin
      region_gap[channel][region] = region_gap[channel][region] - 1;
    end
  endfunction

  // Count a write into its region
  function automatic void count_write(int channel, int region);
    host_writes[channel][region]++;
    region_count[channel][region]++;
    if (region_count[channel][region] >= effective_interval(gap_interval)) begin
      region_count[channel][region] = 0;
      moves_due[channel][region]++;
    end
  endfunction

  function automatic int moves_outstanding();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < REGIONS; r++) total += moves_due[c][r];
    end
    return total;
  endfunction

  function automatic int retirements_outstanding();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++) total += retire_pending[c].size();
    return total;
  endfunction

  // Media contents and request order

  logic [511:0] media_line [bit [29:0]];
  bit media_bad [bit [29:0]];

  // Give unwritten lines a known pattern
  // Each never-written line holds a hash of its channel and address, so a misdirected read is caught.
  function automatic logic [511:0] initial_line(int channel, logic [27:0] media_address);
    logic [511:0] line;
    logic [31:0] word;
    for (int i = 0; i < 16; i++) begin
      word = {2'(channel), media_address, 2'b01} ^ (32'h9E3779B9 * (i + 1));
      word = word ^ (word >> 15);
      word = word * 32'h2C1B3C6D;
      word = word ^ (word >> 12);
      line[32 * i +: 32] = word;
    end
    return line;
  endfunction

  function automatic logic [511:0] media_peek(int channel, logic [27:0] media_address);
    bit [29:0] key;
    key = {2'(channel), media_address};
    if (media_line.exists(key)) return media_line[key];
    return initial_line(channel, media_address);
  endfunction

  function automatic bit media_peek_bad(int channel, logic [27:0] media_address);
    bit [29:0] key;
    key = {2'(channel), media_address};
    if (media_bad.exists(key)) return media_bad[key];
    return 1'b0;
  endfunction

  typedef struct packed {
    logic         write;
    logic [7:0]   tag;
    logic [27:0]  host_address;
    logic [25:0]  local_address;
    logic [511:0] data;
    longint       accepted;
  } host_request_t;

  host_request_t channel_order [CHANNELS][$];

  // Host reads as served, by tag
  bit read_served [256];
  bit read_error [256];
  logic [511:0] read_data [256];
  bit write_issued [256];
  logic [27:0] write_address_issued [256];
  longint write_issue_cycle [256];
  longint read_return_cycle [256];

  // Host requests and their outcomes
  typedef struct packed {
    logic         write;
    logic [27:0]  address;
    logic [511:0] data;
    int           gap;
    int           id;
  } queued_request_t;

  queued_request_t host_queue [$];
  int host_next_id = 0;
  bit host_offering = 1'b0;
  int host_tags_busy = 0;
  bit result_done [int];
  logic [511:0] result_data [int];
  bit result_error [int];
  longint result_accepted [int];
  longint result_finished [int];
  int result_tag [int];

  // Host port settings and counters
  int rsp_ready_percent = 100;
  int cpl_ready_percent = 100;
  int cpl_stall_max = 0;
  int cpl_run_max = 0;
  longint cpl_stall_cycles = 0;
  longint cpl_stalls = 0;
  int request_timeout = 6000;
  bit measuring = 1'b0;
  longint host_accepted = 0;
  longint host_reads = 0;
  longint host_writes_total = 0;
  longint measured_cycles = 0;
  longint measured_accepted = 0;

  function automatic int host_push(bit write, logic [27:0] address, logic [511:0] data, int gap = 0);
    queued_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.gap = gap;
    request.id = host_next_id++;
    host_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int host_pending();
    return host_queue.size() + (host_offering ? 1 : 0) + host_tags_busy;
  endfunction

  function automatic bit request_done(int id);
    return result_done.exists(id) && result_done[id];
  endfunction

  // Last data written to each line
  // The map is cleared whenever the mapping changes without a copy, and reads then expect the media's contents.
  logic [511:0] shadow [bit [27:0]];

  // Media test controls
  int command_credits [CHANNELS] = '{default: 16};
  bit command_credit_hold [CHANNELS] = '{default: 1'b0};
  int command_credit_pass [CHANNELS] = '{default: 0};
  int read_latency_min [CHANNELS] = '{default: 3};
  int read_latency_max [CHANNELS] = '{default: 12};
  bit read_hold_valid [CHANNELS] = '{default: 1'b0};
  bit read_hold_all [CHANNELS] = '{default: 1'b0};
  logic [27:0] read_hold_address [CHANNELS];
  bit read_hold_line [bit [29:0]];
  int reads_at_line [bit [29:0]];
  int command_credit_spacing [CHANNELS] = '{default: 0};
  bit command_credit_prompt [CHANNELS] = '{default: 1'b0};
  int command_credit_edge = COMMAND_CREDIT_EDGE;
  bit error_inject_valid [CHANNELS] = '{default: 1'b0};
  logic [27:0] error_inject_address [CHANNELS];
  logic [1:0] error_inject_beats [CHANNELS];
  logic [27:0] dead_queue [CHANNELS][$];
  int dead_spacing [CHANNELS] = '{default: 0};

  // Observations for figures
  longint move_busy_cycles [CHANNELS] = '{default: 0};
  int copies_active [CHANNELS] = '{default: 0};
  longint first_command_cycle [CHANNELS] = '{default: -1};
  longint copy_read_cycle [CHANNELS] = '{default: -1};
  longint commit_cycle [CHANNELS] = '{default: -1};
  int bad_copies [CHANNELS] = '{default: 0};

  // Media port state
  int held_command_credits [CHANNELS] = '{default: 0};
  int held_response_credits [CHANNELS] = '{default: 0};
  int held_dead_credits [CHANNELS] = '{default: 0};
  int reads_in_flight [CHANNELS] = '{default: 0};
  longint first_response_credit [CHANNELS] = '{default: -1};
  int first_command_credit_edge [CHANNELS] = '{default: -1};
  bit write_half_done [CHANNELS] = '{default: 1'b0};

  function automatic void forget_host_data();
    shadow.delete();
  endfunction

  // Test sequences

  // Keep a move in flight in most cycles of every channel. A shorter interval lets a region's next move fall due
  // before its last one is done, and the writes held for that rule then cost throughput.
  localparam int WORKLOAD_INTERVAL = 8;
  localparam int WORKLOAD_WARMUP = 1500;
  localparam int WORKLOAD_WINDOW = 4000;
  // Reads and mixes are measured over 40,000 cycles after a warm-up of 1,000 requests: a window of 4,000
  // cycles can miss the losses of a rate that is short of one request a cycle.
  localparam int MIX_WINDOW = 40000;
  localparam int MIX_WARMUP = 1000;
  localparam int MIX_TAIL = 1000;

  class wlr_tb_test;

    int register_timeout = 200;

    // Make one register access
    // A register port reset abandons the access and returns ok low.
    task access(input bit write, input logic [11:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit ok);
      int waited;
      ok = 1'b0;
      read_data = '0;
      @(negedge reg_clk);
      while (!reg_rst_n || reg_ack) @(negedge reg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          reg_req = 1'b0;
          return;
        end
        if (waited > register_timeout) begin
          fail($sformatf("no reg_ack for %s of %03h after %0d reg_clk cycles", write ? "write" : "read", address,
                         register_timeout));
          reg_req = 1'b0;
          return;
        end
      end while (!reg_ack);
      read_data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) return;
        if (waited > register_timeout) begin
          fail($sformatf("reg_ack stayed high after %s of %03h", write ? "write" : "read", address));
          return;
        end
      end while (reg_ack);
      ok = 1'b1;
    endtask

    // Step the TAP one TCK cycle
    task tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    endtask

    task tap_idle(input int count);
      bit unused;
      for (int i = 0; i < count; i++) tap_step(1'b0, 1'b0, unused);
    endtask

    // Reach Test-Logic-Reset by TMS
    task tap_reset_by_tms();
      bit unused;
      for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    endtask

    // Pulse the TAP reset
    // The TAP leaves reset two TCK edges after trst_n rises, through its synchronizer. TMS is held high
    // until then, so the first access starts on the third edge.
    task tap_reset_pulse(input int length);
      bit unused;
      @(negedge tck);
      tms = 1'b1;
      trst_n = 1'b0;
      repeat (length) @(negedge tck);
      trst_n = 1'b1;
      tap_step(1'b1, 1'b0, unused);
    endtask

    // Shift a TAP register from Run-Test/Idle
    task tap_shift(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      bit out_bit;
      data_out = '0;
      tap_step(1'b1, 1'b0, out_bit);
      if (instruction) tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, data_in[i], out_bit);
        data_out[i] = out_bit;
      end
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
    endtask

    task tap_shift_instruction(input logic [3:0] code, output logic [3:0] captured);
      logic [63:0] out;
      tap_shift(1'b1, 4, {60'b0, code}, out);
      captured = out[3:0];
    endtask

    task tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      tap_shift(1'b0, length, data_in, data_out);
    endtask

    // Run one test program
    // Sign-off takes twelve runs at most, so read_rate, retire_move_drop and
    // bist_trst also run at the end of the program closest to each.
    task run(input string name);
      case (name)
        "workload":   test_workload();
        "latency": begin
          test_latency();
          test_read_rate();
        end
        "mixed":      test_mixed();
        "hazards":    test_hazards();
        "copies":     test_copies();
        "retire": begin
          test_retire();
          test_retire_move_drop();
        end
        "registers":  test_registers();
        "bist":       test_bist();
        "reset_core": test_reset_core();
        "reset_reg":  test_reset_reg();
        "reset_tap": begin
          test_reset_tap();
          test_bist_trst();
        end
        "reset_all":  test_reset_all();
        "read_rate":  test_read_rate();
        "retire_move_drop": test_retire_move_drop();
        "bist_trst":  test_bist_trst();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Register and TAP helpers

    task write_register(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit ok;
      access(1'b1, address, value, unused, ok);
      if (!ok) fail($sformatf("register write to %03h abandoned", address));
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] value);
      bit ok;
      access(1'b0, address, '0, value, ok);
      if (!ok) fail($sformatf("register read of %03h abandoned", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
      end
    endtask

    function logic [31:0] ind_address(int target, int channel, int index);
      return {4'(target), 2'b00, 2'(channel), 12'b0, 12'(index)};
    endfunction

    task ind_write(input int target, input int channel, input int index, input logic [31:0] value);
      write_register(REG_IND_SELECT, ind_address(target, channel, index));
      write_register(REG_IND_DATA, value);
    endtask

    // Write a spare-table entry and keep the table model in step
    task table_write(input int channel, input logic [9:0] place, input logic [31:0] value);
      ind_write(TARGET_SPARE, channel, int'(place), value);
      table_word[channel][place[9:8]][place[7:0]] = value;
    endtask

    task ind_read(input int target, input int channel, input int index, output logic [31:0] value);
      write_register(REG_IND_SELECT, ind_address(target, channel, index));
      read_register(REG_IND_DATA, value);
    endtask

    task ind_expect(input int target, input int channel, input int index, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] value;
      ind_read(target, channel, index, value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("%s: target %0d channel %0d index %0d reads %08h, expected %08h", what, target, channel, index,
                       value, expected & mask));
      end
    endtask

    // Check and clear the error bits
    task expect_errors(input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_register(REG_ERROR, value);
      if (value[5:0] != expected[5:0]) fail($sformatf("%s: ERROR reads %02h, expected %02h", what, value[5:0], expected[5:0]));
      if (value[5:0] != 0) begin
        write_register(REG_ERROR, {26'b0, value[5:0]});
        expect_register(REG_ERROR, 32'h0, 32'h3F, "ERROR after clearing");
      end
    endtask

    task tap_instruction(input logic [3:0] code);
      logic [3:0] captured;
      tap_shift_instruction(code, captured);
      if (captured != 4'b0001) fail($sformatf("TAP instruction register captured %04b", captured));
    endtask

    task tap_read(input logic [3:0] code, input int length, output logic [63:0] value);
      tap_instruction(code);
      tap_data(length, '0, value);
    endtask

    // Walk the pause and exit states of the TAP
    // An IDCODE read pauses after bit 1 of the instruction and bit 15 of the data, and again after the last bit
    // of each, leaving through Exit2. Update-DR then goes straight on to a scan that skips Shift-DR, which must
    // change nothing.
    task tap_paths();
      logic [3:0] captured;
      logic [31:0] idcode;
      logic [63:0] raw;
      bit out_bit;
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, IR_IDCODE[i], out_bit);
        captured[i] = out_bit;
        if (i == 1 || i == 3) begin
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b1, 1'b0, out_bit);
          if (i == 1) tap_step(1'b0, 1'b0, out_bit);
        end
      end
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 15 || i == 31, 1'b0, out_bit);
        idcode[i] = out_bit;
        if (i == 15 || i == 31) begin
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b0, 1'b0, out_bit);
          tap_step(1'b1, 1'b0, out_bit);
          if (i == 15) tap_step(1'b0, 1'b0, out_bit);
        end
      end
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b1, 1'b0, out_bit);
      tap_step(1'b0, 1'b0, out_bit);
      if (captured != 4'b0001) fail($sformatf("TAP instruction register captured %04b in a paused scan", captured));
      if (idcode != IDCODE_VALUE) fail($sformatf("IDCODE reads %08h in a paused scan", idcode));
      tap_data(32, 64'h0, raw);
      if (raw[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %08h after a scan without Shift-DR", raw[31:0]));
    endtask

    task bist_status(output logic [31:0] value);
      logic [63:0] raw;
      tap_read(IR_BIST_STATUS, 32, raw);
      value = raw[31:0];
    endtask

    task bist_request();
      logic [63:0] unused;
      tap_instruction(IR_BIST_START);
      tap_data(1, 64'd1, unused);
    endtask

    // Unit control

    task cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // Forget what a core reset clears
    function void core_reset_model();
      reset_unit_model();
      forget_host_data();
      ready_forbidden = 1'b1;
      dead_credit_forbidden = 1'b0;
    endfunction

    task core_reset(input int length);
      @(negedge clk);
      rst_n = 1'b0;
      core_reset_model();
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    endtask

    // Reset all three domains
    task power_on();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      trst_n = 1'b0;
      core_reset_model();
      fork
        begin
          repeat (20) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (10) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
        begin
          tms = 1'b1;
          repeat (5) @(negedge tck);
          trst_n = 1'b1;
          tap_idle(2);
        end
      join
      wait_init();
    endtask

    // Wait for initialization and credits
    task wait_init();
      logic [31:0] status;
      int polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
        if (polls > 200) begin
          fail("initialization did not finish");
          return;
        end
      end while (!status[STATUS_INIT_DONE]);
      cycles(20);
      // Dead-line credits may wait for enable
      for (int c = 0; c < CHANNELS; c++) begin
        if (held_response_credits[c] != RSP_CREDITS || (held_dead_credits[c] != 0 && held_dead_credits[c] != DEAD_CREDITS)
            || held_command_credits[c] != command_credits[c]) begin
          fail($sformatf("ch%0d: after initialization the media holds %0d response and %0d dead-line credits, the unit %0d command credits",
                         c, held_response_credits[c], held_dead_credits[c], held_command_credits[c]));
        end
      end
    endtask

    task enable_unit();
      ready_forbidden = 1'b0;
      dead_credit_forbidden = 1'b0;
      write_register(REG_CTRL, 32'h1);
      unit_enabled = 1'b1;
    endtask

    task disable_unit();
      write_register(REG_CTRL, 32'h0);
      unit_enabled = 1'b0;
      cycles(4);
      ready_forbidden = 1'b1;
      cycles(12);
      dead_credit_forbidden = 1'b1;
    endtask

    task wait_idle(input string what);
      logic [31:0] status;
      int polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
        if (polls > 100) begin
          fail($sformatf("%s: unit never became idle (STATUS %08h)", what, status));
          return;
        end
      end while (!status[STATUS_IDLE]);
    endtask

    task set_keys(input logic [13:0] key0, input logic [13:0] key1, input logic [13:0] key2);
      write_register(REG_KEY0, {18'b0, key0});
      write_register(REG_KEY1, {18'b0, key1});
      write_register(REG_KEY2, {18'b0, key2});
      keys[0] = key0;
      keys[1] = key1;
      keys[2] = key2;
      forget_host_data();
    endtask

    task set_gap_interval(input int value);
      write_register(REG_GAP_INTERVAL, 32'(value));
      gap_interval = value;
    endtask

    task set_region(input int channel, input int region, input logic [OFFSET_BITS-1:0] start,
                              input logic [SLOT_BITS-1:0] gap, input int count);
      ind_write(TARGET_START, channel, region, 32'(start));
      ind_write(TARGET_GAP, channel, region, 32'(gap));
      ind_write(TARGET_COUNT, channel, region, 32'(count));
      region_start[channel][region] = start;
      region_gap[channel][region] = gap;
      region_count[channel][region] = count;
      forget_host_data();
    endtask

    // Traffic

    int line_serial = 0;

    function logic [511:0] fresh_line(logic [27:0] address);
      logic [511:0] line;
      line = random_line();
      line[27:0] = address;
      line[63:32] = line_serial;
      line[283:256] = address;
      line[319:288] = ~line_serial;
      line_serial++;
      return line;
    endfunction

    function logic [27:0] random_address();
      return 28'(random32());
    endfunction

    // Pick any region but one
    function int other_region(int region);
      int other = random_range(0, REGIONS - 2);
      return (other >= region) ? other + 1 : other;
    endfunction

    function logic [27:0] region_line(int channel, int region);
      return host_of_local(channel, local_line(region, random32()));
    endfunction

    function int channel_of(logic [27:0] address);
      logic [27:0] permuted;
      permuted = permute(address);
      return permuted[27:26];
    endfunction

    function int write_line(logic [27:0] address, int gap = 0);
      return host_push(1'b1, address, fresh_line(address), gap);
    endfunction

    function int read_line(logic [27:0] address, int gap = 0);
      return host_push(1'b0, address, '0, gap);
    endfunction

    function bit settled();
      if (host_pending() != 0) return 1'b0;
      if (moves_outstanding() != 0) return 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_order[c].size() != 0 || reads_in_flight[c] != 0 || write_half_done[c] || copies_active[c] != 0) return 1'b0;
        if (retire_pending[c].size() != 0) return 1'b0;
        if (dead_queue[c].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string unsettled();
      string text;
      text = $sformatf("host pending %0d, moves due %0d, retirements %0d", host_pending(), moves_outstanding(),
                       retirements_outstanding());
      for (int c = 0; c < CHANNELS; c++) begin
        text = {text, $sformatf("; ch%0d order %0d reads %0d copies %0d", c, channel_order[c].size(), reads_in_flight[c],
                                copies_active[c])};
      end
      return text;
    endfunction

    task drain(input string what, input int limit = 20000);
      int waited = 0;
      while (!settled()) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: traffic did not drain: %s", what, unsettled()));
          return;
        end
      end
    endtask

    task wait_done(input int id, input string what, input int limit = 5000);
      int waited = 0;
      while (!result_done.exists(id) || !result_done[id]) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: request %0d not answered", what, id));
          return;
        end
      end
    endtask

    task random_traffic(input int count, input int write_percent, input int pool_percent,
                                  ref logic [27:0] pool [$], input int max_gap);
      for (int i = 0; i < count; i++) begin
        logic [27:0] address;
        int gap;
        address = (pool.size() > 0 && random_range(0, 99) < pool_percent) ? pool[random_range(0, pool.size() - 1)]
                                                                         : random_address();
        gap = (max_gap > 0 && random_range(0, 3) == 0) ? random_range(1, max_gap) : 0;
        if (random_range(0, 99) < write_percent) void'(write_line(address, gap));
        else void'(read_line(address, gap));
      end
    endtask

    // Bring a region count to a value
    task fill_count(input int channel, input int region, input int target, input logic [27:0] avoid);
      int needed;
      int interval = effective_interval(gap_interval);
      needed = (target - region_count[channel][region] + interval) % interval;
      for (int i = 0; i < needed; i++) begin
        logic [27:0] address;
        do address = region_line(channel, region);
        while (address == avoid);
        void'(write_line(address));
      end
      drain("fill region count");
    endtask

    // Start a region's next move
    task start_move(input int channel, input int region, input logic [27:0] avoid);
      int waited = 0;
      fill_count(channel, region, effective_interval(gap_interval) - 1, avoid);
      begin
        logic [27:0] address;
        do address = region_line(channel, region);
        while (address == avoid);
        void'(write_line(address));
      end
      while (!move_active[channel][region]) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("ch%0d: move of region %0d never started", channel, region));
          return;
        end
      end
    endtask

    // Checks at the end of a test

    function logic [31:0] dropped_value();
      logic [31:0] value;
      for (int c = 0; c < CHANNELS; c++) value[8 * c +: 8] = (dropped_expected[c] > 255) ? 8'd255 : 8'(dropped_expected[c]);
      return value;
    endfunction

    task check_counts(input string what);
      expect_register(REG_FREE_COUNT, 32'(free_ids.size()), 32'hFFF, {what, ": FREE_COUNT"});
      expect_register(REG_DROPPED, dropped_value(), 32'hFFFFFFFF, {what, ": DROPPED"});
      if (log_known) expect_register(REG_LOG_COUNT, 32'(log_expected.size()), 32'hFFFF, {what, ": LOG_COUNT"});
    endtask

    // Compare the retirement log
    // Records of different channels may be logged in either order, so both lists are sorted.
    task check_log(input string what);
      logic [31:0] found [$];
      logic [31:0] expected [$];
      logic [31:0] value;
      int count;
      if (!log_known) return;
      count = log_expected.size() > 256 ? 256 : log_expected.size();
      ind_expect(TARGET_LOG_POINTER, 0, 0, 32'(log_expected.size() % 256), 32'hFF, {what, ": log pointer"});
      for (int i = 0; i < count; i++) begin
        ind_read(TARGET_LOG_RECORD, 0, i, value);
        found.push_back(value);
        expected.push_back(log_expected[i]);
      end
      found.sort();
      expected.sort();
      foreach (expected[i]) begin
        if (found[i] != expected[i]) begin
          fail($sformatf("%s: retirement log holds %08h where %08h was expected", what, found[i], expected[i]));
          break;
        end
      end
    endtask

    // Check the touched regions
    task check_region_counts(input string what, input int limit = 64);
      int checked = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < REGIONS; r++) begin
          if (host_writes[c][r] > 0 && checked < limit) begin
            ind_expect(TARGET_COUNT, c, r, 32'(region_count[c][r]), 32'hFFFF, {what, ": write count"});
            ind_expect(TARGET_GAP, c, r, 32'(region_gap[c][r]), GAP_MASK, {what, ": gap"});
            ind_expect(TARGET_START, c, r, 32'(region_start[c][r]), START_MASK, {what, ": start"});
            checked++;
          end
        end
      end
    endtask

    // Drain and check credits and counters
    task check_quiet(input string what);
      drain(what);
      cycles(40);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!command_credit_hold[c] && held_command_credits[c] != command_credits[c]) begin
          fail($sformatf("%s: ch%0d unit holds %0d of %0d command credits", what, c, held_command_credits[c], command_credits[c]));
        end
        if (held_response_credits[c] != RSP_CREDITS) begin
          fail($sformatf("%s: ch%0d media holds %0d response credits", what, c, held_response_credits[c]));
        end
        if (unit_enabled && held_dead_credits[c] != DEAD_CREDITS) begin
          fail($sformatf("%s: ch%0d media holds %0d dead-line credits", what, c, held_dead_credits[c]));
        end
      end
      check_counts(what);
      expect_errors(32'h0, what);
      note($sformatf("%s: %0d requests, %0d reads, %0d writes, moves %0d/%0d/%0d/%0d, errors so far %0d", what,
                     host_accepted, host_reads, host_writes_total, moves_total[0], moves_total[1],
                     moves_total[2], moves_total[3], errors));
    endtask

    // Workload

    // Offer one mix of uniform requests and measure the rate
    // Requests go to random addresses, so every channel and region is reached alike. The media returns each
    // command credit in the next cycle and read data within a few, so the rate is the unit's own.
    task measure_mix(input string mix, input int read_percent, input int window, output real rate);
      longint busy_start [CHANNELS];
      longint accepted_start;
      int latency_min [CHANNELS];
      int latency_max [CHANNELS];
      string shares;

      rsp_ready_percent = 100;
      cpl_ready_percent = 100;
      cpl_stall_max = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        latency_min[c] = read_latency_min[c];
        latency_max[c] = read_latency_max[c];
        command_credit_prompt[c] = 1'b1;
        read_latency_min[c] = 3;
        read_latency_max[c] = 6;
      end

      // Queue more requests than the window takes
      for (int i = 0; i < MIX_WARMUP + window + MIX_TAIL; i++) begin
        logic [27:0] address = random_address();
        if (random_range(0, 99) < read_percent) void'(read_line(address));
        else void'(write_line(address));
      end
      note($sformatf("workload: %s queued, %0d%% reads", mix, read_percent));

      // Measure after the warm-up
      accepted_start = host_accepted;
      while (host_accepted < accepted_start + MIX_WARMUP) cycles(1);
      for (int c = 0; c < CHANNELS; c++) busy_start[c] = move_busy_cycles[c];
      measured_accepted = 0;
      measured_cycles = 0;
      measuring = 1'b1;
      cycles(window);
      measuring = 1'b0;
      rate = real'(measured_accepted) / real'(measured_cycles);
      shares = "";
      for (int c = 0; c < CHANNELS; c++) begin
        shares = {shares, $sformatf(" %0.3f", real'(move_busy_cycles[c] - busy_start[c]) / real'(measured_cycles))};
      end
      note($sformatf("workload: %s, %0d requests in %0d cycles, move in flight in a share of%s", mix,
                     measured_accepted, measured_cycles, shares));
      drain({"workload ", mix});

      for (int c = 0; c < CHANNELS; c++) begin
        command_credit_prompt[c] = 1'b0;
        read_latency_min[c] = latency_min[c];
        read_latency_max[c] = latency_max[c];
      end
    endtask

    task test_workload();
      longint busy_start [CHANNELS];
      real rate;
      real lowest;
      logic [27:0] written [$];

      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(WORKLOAD_INTERVAL);
      for (int c = 0; c < CHANNELS; c++) begin
        read_latency_min[c] = 35;
        read_latency_max[c] = 45;
      end
      enable_unit();

      // Queue more writes than the window takes
      for (int i = 0; i < WORKLOAD_WARMUP + WORKLOAD_WINDOW + 1500; i++) begin
        logic [27:0] address = random_address();
        void'(write_line(address));
        if (i % 16 == 0) written.push_back(address);
      end
      note("workload: writes queued");

      while (host_accepted < WORKLOAD_WARMUP) cycles(1);
      for (int c = 0; c < CHANNELS; c++) busy_start[c] = move_busy_cycles[c];
      // Mark the full-rate writes as the power window
      $display("FIGURE power_window_start_ns %0.1f", $realtime);
      measuring = 1'b1;
      cycles(WORKLOAD_WINDOW);
      measuring = 1'b0;
      $display("FIGURE power_window_end_ns %0.1f", $realtime);
      rate = real'(measured_accepted) / real'(measured_cycles);
      lowest = rate;
      note($sformatf("workload: writes, %0d requests in %0d cycles", measured_accepted, measured_cycles));
      $display("FIGURE host_requests_per_cycle_writes %0.5f", rate);
      for (int c = 0; c < CHANNELS; c++) begin
        $display("FIGURE move_in_flight_share_ch%0d %0.4f", c,
                 real'(move_busy_cycles[c] - busy_start[c]) / real'(measured_cycles));
      end

      drain("workload");
      note("workload: reading back a sample");
      foreach (written[i]) void'(read_line(written[i]));
      drain("workload read-back");

      // Measure reads and mixes
      // Only writes are counted, so the read-only mix has no gap moves, and the mixes have fewer than the writes.
      measure_mix("reads", 100, MIX_WINDOW, rate);
      $display("FIGURE host_requests_per_cycle_reads %0.5f", rate);
      if (rate < lowest) lowest = rate;
      measure_mix("half reads", 50, MIX_WINDOW, rate);
      $display("FIGURE host_requests_per_cycle_half_reads %0.5f", rate);
      if (rate < lowest) lowest = rate;
      measure_mix("three quarter reads", 75, MIX_WINDOW, rate);
      $display("FIGURE host_requests_per_cycle_three_quarter_reads %0.5f", rate);
      if (rate < lowest) lowest = rate;
      $display("FIGURE host_requests_per_cycle %0.5f", lowest);

      check_quiet("workload");
      check_region_counts("workload", 2 * REGIONS);
    endtask

    // Uniform reads at full rate
    // The requirement is one request a cycle, so a single lost cycle in the window fails.
    task test_read_rate();
      real rate;

      // Step off the clock edge first
      // An earlier program may leave the unit enabled, and the host monitor judges host_req_ready on this edge.
      @(negedge clk);
      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(100);
      enable_unit();
      measure_mix("read rate", 100, MIX_WINDOW, rate);
      note($sformatf("read_rate: %0d requests in %0d cycles, %0.5f a cycle", measured_accepted, measured_cycles, rate));
      if (measured_accepted < measured_cycles)
        fail($sformatf("read_rate: %0d requests in %0d cycles (%0.5f a cycle), below one a cycle",
                       measured_accepted, measured_cycles, rate));
      check_quiet("read_rate");
    endtask

    // Latency and reference vectors

    task check_reference_vectors();
      int file;
      int count;
      string line;
      logic [111:0] feistel_word;
      logic [95:0] startgap_word;
      bit full_gap_seen;

      file = $fopen("tests/cases/feistel_vectors.hex", "r");
      count = 0;
      if (file == 0) begin
        fail("cannot read tests/cases/feistel_vectors.hex");
      end else begin
        while ($fgets(line, file) > 0) begin
          if (line.substr(0, 1) == "//") continue;
          if ($sscanf(line, "%h", feistel_word) == 1) begin
            logic [27:0] host;
            logic [27:0] permuted;
            host = feistel_word[59:32];
            permuted = feistel_word[27:0];
            if (feistel(host, feistel_word[109:96], feistel_word[93:80], feistel_word[77:64]) != permuted
                || feistel_word[63:60] != 0 || feistel_word[31:28] != 0) begin
              fail($sformatf("Feistel vector %0d: %028h gives %07h", count, feistel_word,
                             feistel(host, feistel_word[109:96], feistel_word[93:80], feistel_word[77:64])));
            end
            if (feistel_inverse(permuted, feistel_word[109:96], feistel_word[93:80], feistel_word[77:64]) != host) begin
              fail($sformatf("Feistel vector %0d does not invert", count));
            end
            count++;
          end else begin
            fail($sformatf("tests/cases/feistel_vectors.hex: unreadable line %s", line));
          end
        end
        $fclose(file);
        if (count == 0) fail("tests/cases/feistel_vectors.hex holds no vector");
        note($sformatf("latency: %0d Feistel vectors checked", count));
      end

      file = $fopen("tests/cases/startgap_vectors.hex", "r");
      count = 0;
      full_gap_seen = 1'b0;
      if (file == 0) begin
        fail("cannot read tests/cases/startgap_vectors.hex");
      end else begin
        while ($fgets(line, file) > 0) begin
          if (line.substr(0, 1) == "//") continue;
          if ($sscanf(line, "%h", startgap_word) == 1) begin
            logic [23:0] slot;
            slot = startgap_slot(startgap_word[95:72], startgap_word[71:48], startgap_word[47:24]);
            if (slot != startgap_word[23:0]) begin
              fail($sformatf("start-gap vector %0d: %024h gives slot %06h", count, startgap_word, slot));
            end
            if (startgap_offset(slot, startgap_word[71:48], startgap_word[47:24]) != longint'(startgap_word[95:72])) begin
              fail($sformatf("start-gap vector %0d does not invert", count));
            end

            // Reject vectors made for another region size
            if (startgap_word[95:72] >= LINES || startgap_word[71:48] >= LINES || startgap_word[47:24] > LINES) begin
              fail($sformatf("start-gap vector %0d: %024h lies outside a region of %0d lines", count, startgap_word, LINES));
            end
            if (startgap_word[47:24] == LINES) full_gap_seen = 1'b1;
            count++;
          end else begin
            fail($sformatf("tests/cases/startgap_vectors.hex: unreadable line %s", line));
          end
        end
        $fclose(file);
        if (count == 0) fail("tests/cases/startgap_vectors.hex holds no vector");
        if (!full_gap_seen) fail($sformatf("tests/cases/startgap_vectors.hex holds no vector with gap N = %0d", LINES));
        note($sformatf("latency: %0d start-gap vectors checked", count));
      end
    endtask

    // Compare the channels
    // The four partitions are one design behind a top that treats them alike, so with nothing else in flight
    // every channel must pass a read's beats to the host, and let go of a write held on a move, in the same
    // number of cycles. A fault in one partition's response path or entry release then shows as one channel
    // that differs. The held write cannot issue sooner than 11 cycles after the copy's last write beat, because
    // the entry lives 5 more advancing cycles and the write is then mapped again from edge 4, 6 edges before its
    // command.
    task latency_channels_alike();
      longint response [CHANNELS][2];
      longint replay [CHANNELS];
      note("latency: read response and release of a held write in every channel");
      disable_unit();
      wait_idle("channels alike");
      set_gap_interval(4);
      enable_unit();

      // Time a read's beats from the media to the host
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int id;
          if (errors != 0) return;
          id = read_line(region_line(c, random_range(0, REGIONS - 1)));
          wait_done(id, "response time");
          response[c][round] = result_finished[id] - read_return_cycle[result_tag[id]];
          drain("response time");
          cycles(10);
        end
      end

      // Time a held write from the commit of its line's move
      for (int c = 0; c < CHANNELS; c++) begin
        logic [27:0] line;
        int region;
        int id;
        if (errors != 0) return;
        region = random_range(0, REGIONS - 1);
        line = host_at_slot(c, move_source(c, region));
        read_hold_address[c] = translate_slot(c, move_source(c, region));
        read_hold_valid[c] = 1'b1;
        start_move(c, region, line);
        id = write_line(line);
        cycles(40);
        if (request_done(id)) fail($sformatf("channels alike: write to a line under its move was not held, ch%0d", c));
        read_hold_valid[c] = 1'b0;
        wait_done(id, "held write");
        replay[c] = write_issue_cycle[result_tag[id]] - commit_cycle[c];
        drain("held write");
        cycles(10);
      end

      for (int c = 0; c < CHANNELS; c++) begin
        note($sformatf("latency: ch%0d read beats to host %0d and %0d cycles, held write issued %0d cycles after the commit",
                       c, response[c][0], response[c][1], replay[c]));
        for (int round = 0; round < 2; round++) begin
          if (response[c][round] != response[0][0]) begin
            fail($sformatf("latency: ch%0d passes read beats to the host in %0d cycles, ch0 in %0d", c,
                           response[c][round], response[0][0]));
          end
        end
        if (replay[c] != replay[0]) begin
          fail($sformatf("latency: ch%0d issues a held write %0d cycles after the commit, ch0 after %0d", c, replay[c],
                         replay[0]));
        end
        if (replay[c] < 11) fail($sformatf("latency: ch%0d issued a held write %0d cycles after the commit", c, replay[c]));
      end
    endtask

    task test_latency();
      int worst = 0;

      check_reference_vectors();
      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      enable_unit();

      // Send single requests to an idle unit
      for (int i = 0; i < 24; i++) begin
        int channel = i % CHANNELS;
        int id;
        longint latency;
        logic [27:0] address = region_line(channel, random_range(0, REGIONS - 1));
        first_command_cycle[channel] = -1;
        id = (i % 3 == 1) ? read_line(address) : write_line(address);
        wait_done(id, "latency");
        latency = first_command_cycle[channel] - result_accepted[id];
        if (first_command_cycle[channel] < 0) fail($sformatf("latency: request %0d reached no media port", i));
        if (latency > worst) worst = int'(latency);
        drain("latency");
        cycles(10);
      end
      note($sformatf("latency: worst %0d cycles from host transfer to media command", worst));
      $display("FIGURE request_to_command_cycles %0d", worst);
      if (worst > 14) fail($sformatf("latency %0d cycles exceeds the bound of 14", worst));
      if (worst < 3) fail($sformatf("latency %0d cycles is below the three port stages", worst));
      latency_channels_alike();
      check_quiet("latency");
    endtask

    // Mixed reads and writes

    task credit_storm(input int length);
      for (int i = 0; i < length; i += 50) begin
        int channel = random_range(0, CHANNELS - 1);
        command_credit_hold[channel] = 1'b1;
        cycles(random_range(5, 40));
        command_credit_hold[channel] = 1'b0;
        cycles(random_range(5, 30));
      end
    endtask

    task test_mixed();
      logic [27:0] pool [$];

      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(12);
      for (int c = 0; c < CHANNELS; c++) begin
        read_latency_min[c] = 2;
        read_latency_max[c] = 30;
      end
      enable_unit();
      for (int i = 0; i < 384; i++) pool.push_back(random_address());

      note("mixed: full rate, ready always high");
      random_traffic(2500, 50, 70, pool, 0);
      drain("mixed phase 1");

      note("mixed: backpressure on responses and completions, media credits withheld");
      rsp_ready_percent = 60;
      cpl_ready_percent = 50;
      cpl_stall_max = 60;
      cpl_run_max = 20;
      random_traffic(2500, 50, 70, pool, 3);
      credit_storm(1500);
      drain("mixed phase 2");
      rsp_ready_percent = 100;
      cpl_ready_percent = 100;

      note("mixed: completions held for long stretches while writes pile up");
      cpl_stall_max = 300;
      cpl_run_max = 30;
      random_traffic(1500, 85, 0, pool, 0);
      drain("mixed phase 3");
      cpl_stall_max = 0;
      note($sformatf("mixed: host_cpl_ready held low in %0d stretches, %0d cycles in all", cpl_stalls, cpl_stall_cycles));
      if (cpl_stalls < 10) fail($sformatf("mixed: only %0d completion stalls", cpl_stalls));

      // Keep most read tags of one channel in use
      // Responses are held until 60 reads are outstanding, while the idle response fields step through every tag.
      note("mixed: reads held by the media until 60 of the 64 read tags are in use, ch1");
      read_hold_all[1] = 1'b1;
      for (int i = 0; i < 60; i++) void'(read_line(region_line(1, random_range(0, REGIONS - 1)), 3));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      cycles(80);
      if (reads_in_flight[1] != 60) fail($sformatf("mixed: %0d reads outstanding on ch1, expected 60", reads_in_flight[1]));
      read_hold_all[1] = 1'b0;
      drain("mixed reads outstanding");

      // Use every read tag of one channel
      // With 72 reads sent and none answered, exactly 64 must reach the media and the other 8 wait for a tag.
      // The media model fails a read beyond 64 or one that reuses an outstanding tag.
      note($sformatf("mixed: %0d reads held by the media on ch0, more than its read tags", MAX_READS + 8));
      read_hold_all[0] = 1'b1;
      for (int i = 0; i < MAX_READS + 8; i++) void'(read_line(region_line(0, random_range(0, REGIONS - 1))));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      cycles(100);
      if (reads_in_flight[0] != MAX_READS || channel_order[0].size() != 8) begin
        fail($sformatf("mixed: %0d reads outstanding on ch0 and %0d waiting, expected %0d and 8", reads_in_flight[0],
                       channel_order[0].size(), MAX_READS));
      end
      read_hold_all[0] = 1'b0;
      drain("all read tags");

      note("mixed: new keys and interval");
      disable_unit();
      wait_idle("mixed");
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(5);
      expect_errors(32'h0, "mixed: settings written while idle");
      enable_unit();
      random_traffic(2000, 40, 80, pool, 0);
      check_quiet("mixed");
      check_region_counts("mixed", 12);
    endtask

    // Hazards

    // Refuse state writes in initialization
    task hazard_refused_in_init();
      logic [31:0] status;
      note("hazards: state write during initialization");
      core_reset(16);
      ind_write(TARGET_START, 0, 3, 32'd5);
      write_register(REG_KEY1, 32'h1234);
      read_register(REG_STATUS, status);
      if (status[STATUS_INIT_DONE]) note("hazards: initialization ended before the refused writes were checked");
      wait_init();
      expect_errors(32'h1 << ERROR_REFUSED, "state write during initialization");
      ind_expect(TARGET_START, 0, 3, 32'd0, START_MASK, "start after a refused write");
      expect_register(REG_KEY1, 32'h0, 32'h3FFF, "KEY1 after a refused write");
    endtask

    // Count moves of a hot region
    task hazard_hot_region(input int channel, input int region);
      int moves_before;
      note($sformatf("hazards: back-to-back writes to one region, ch%0d", channel));
      moves_before = moves_done[channel][region];
      for (int i = 0; i < 240; i++) void'(write_line(region_line(channel, region)));
      drain("hot region");
      if (moves_done[channel][region] - moves_before != 240 / effective_interval(gap_interval)) begin
        fail($sformatf("hot region: %0d moves for 240 writes", moves_done[channel][region] - moves_before));
      end
      ind_expect(TARGET_COUNT, channel, region, 32'(region_count[channel][region]), 32'hFFFF, "hot region count");

      note($sformatf("hazards: hot region under mixed traffic, ch%0d", channel));
      moves_before = moves_done[channel][region];
      for (int i = 0; i < 320; i++) begin
        void'(write_line(region_line(channel, region)));
        if (i % 2 == 0) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      end
      drain("hot region under traffic");
      if (moves_done[channel][region] - moves_before != 320 / effective_interval(gap_interval)) begin
        fail($sformatf("hot region under traffic: %0d moves for 320 writes", moves_done[channel][region] - moves_before));
      end
      ind_expect(TARGET_COUNT, channel, region, 32'(region_count[channel][region]), 32'hFFFF, "hot region count");
    endtask

    // Write and read a line under move
    task hazard_write_read_in_move(input int channel, input int region);
      logic [27:0] line;
      logic [511:0] data;
      int write_id;
      int read_id;
      note($sformatf("hazards: write then read of a line during its move, ch%0d", channel));
      line = host_at_slot(channel, move_source(channel, region));
      read_hold_address[channel] = translate_slot(channel, move_source(channel, region));
      read_hold_valid[channel] = 1'b1;
      start_move(channel, region, line);
      data = fresh_line(line);
      write_id = host_push(1'b1, line, data);
      read_id = read_line(line);
      cycles(60);
      if (request_done(write_id) || request_done(read_id)) fail("write or read of a line under move was not held");

      note($sformatf("hazards: held write to a move source with the queue filling behind it, ch%0d", channel));
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0) void'(write_line(region_line(channel, other_region(region))));
        else void'(read_line(region_line(channel, other_region(region))));
      end
      cycles(80);

      note($sformatf("hazards: writes that reach the interval again while the move is held, ch%0d", channel));
      for (int i = 0; i < 2 * effective_interval(gap_interval) + 1; i++) begin
        logic [27:0] address;
        do address = region_line(channel, region);
        while (address == line);
        void'(write_line(address));
      end
      cycles(100);
      read_hold_valid[channel] = 1'b0;
      drain("write and read during a move");
      if (request_done(read_id) && result_data[read_id] != data) fail("read after a held write returned old data");
    endtask

    // Hold a copy behind an older write
    task hazard_copy_after_write(input int channel, input int region);
      logic [27:0] line;
      logic [27:0] other;
      note($sformatf("hazards: copy behind an older write waiting for media credits, ch%0d", channel));
      line = host_at_slot(channel, move_source(channel, region));
      fill_count(channel, region, effective_interval(gap_interval) - 1, line);
      command_credit_hold[channel] = 1'b1;
      for (int i = 0; i < 20; i++) void'(read_line(region_line(channel, other_region(region))));
      cycles(60);
      void'(write_line(line));
      do other = region_line(channel, region);
      while (other == line);
      void'(write_line(other));
      cycles(100);
      command_credit_hold[channel] = 1'b0;
      drain("copy behind an older write");
      void'(read_line(line));
      drain("copy behind an older write");
    endtask

    // Race a write with the move trigger
    task hazard_race_offsets();
      for (int order = 0; order < 2; order++) begin
        for (int spacing = 0; spacing < 5; spacing++) begin
          logic [27:0] line;
          logic [27:0] trigger;
          int interval = effective_interval(gap_interval);
          int channel = (5 * order + spacing) % CHANNELS;
          note($sformatf("hazards: write to the move source %s the trigger, %0d idle cycles apart, ch%0d",
                         order == 0 ? "before" : "after", spacing, channel));
          line = host_at_slot(channel, move_source(channel, 1));
          fill_count(channel, 1, order == 0 ? interval - 2 : interval - 1, line);
          line = host_at_slot(channel, move_source(channel, 1));
          do trigger = region_line(channel, 1);
          while (trigger == line);
          if (order == 0) begin
            void'(write_line(line));
            void'(write_line(trigger, spacing));
          end else begin
            void'(write_line(trigger));
            void'(write_line(line, spacing));
          end
          drain("race offsets");
          void'(read_line(line));
          drain("race offsets");
        end
      end
    endtask

    // Hammer a line through its own move
    task hazard_hammer(input int channel, input int region);
      logic [27:0] line;
      logic [27:0] trigger;
      note($sformatf("hazards: writes and reads of a line through its move, ch%0d", channel));
      line = host_at_slot(channel, move_source(channel, region));
      fill_count(channel, region, effective_interval(gap_interval) - 1, line);
      line = host_at_slot(channel, move_source(channel, region));
      do trigger = region_line(channel, region);
      while (trigger == line);
      for (int i = 0; i < 16; i++) begin
        if (i == 3) void'(write_line(trigger));
        void'(write_line(line));
        void'(read_line(line));
      end
      for (int i = 0; i < 40; i++) begin
        if (i % 3 == 0) void'(write_line(line));
        else void'(read_line(line, random_range(channel, 2)));
      end
      drain("hammer");
    endtask

    // Sweep a write across the end of a copy
    // The copy's source read is held and then released while a write to the moving line arrives at offsets
    // from 16 cycles before the commit to 4 after, so some offset puts the write in the mapping stages as the move commits.
    task hazard_commit_window(input int channel, input int region);
      note($sformatf("hazards: a write arriving around the commit of its line's move, ch%0d", channel));
      for (int offset = -8; offset <= 12; offset++) begin
        logic [27:0] line;
        int id;
        line = host_at_slot(channel, move_source(channel, region));
        read_hold_address[channel] = translate_slot(channel, move_source(channel, region));
        read_hold_valid[channel] = 1'b1;
        start_move(channel, region, line);
        cycles(20);
        id = write_line(line, 8 + offset);
        cycles(8);
        read_hold_valid[channel] = 1'b0;
        wait_done(id, "commit window");
        void'(read_line(line));
        drain("commit window");
      end
    endtask

    // Make every region of a channel due at once
    task hazard_all_regions(input int channel);
      int interval = effective_interval(gap_interval);
      int moves_before;
      note($sformatf("hazards: a move due in every region of a channel, media holding reads, ch%0d", channel));
      disable_unit();
      wait_idle("all regions");
      for (int r = 0; r < REGIONS; r++) begin
        ind_write(TARGET_COUNT, channel, r, 32'(interval - 1));
        region_count[channel][r] = interval - 1;
      end
      enable_unit();
      moves_before = moves_total[channel];
      read_hold_all[channel] = 1'b1;
      for (int r = 0; r < REGIONS; r++) void'(write_line(region_line(channel, r)));
      for (int i = 0; i < 24; i++) void'(push_random(2));

      // Retire a slot meanwhile, so that the in-flight table holds an entry beyond the moves
      cycles(60);
      dead_queue[channel].push_back(slot_media(slot_address(random_range(0, REGIONS - 1), random32() % LINES)));
      cycles(300);
      read_hold_all[channel] = 1'b0;
      drain("all regions");
      if (moves_total[channel] - moves_before < REGIONS) begin
        fail($sformatf("all regions: %0d moves for %0d regions due", moves_total[channel] - moves_before, REGIONS));
      end
    endtask

    function int push_random(int channel);
      logic [27:0] address = region_line(channel, random_range(0, REGIONS - 1));
      return random_range(0, 1) ? write_line(address) : read_line(address);
    endfunction

    // Refuse state writes while busy
    task hazard_refused_when_busy();
      logic [31:0] status;
      note("hazards: state writes while requests are queued");
      command_credit_hold[0] = 1'b1;
      for (int i = 0; i < 20; i++) void'(write_line(region_line(0, random_range(0, REGIONS - 1))));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      disable_unit();
      read_register(REG_STATUS, status);
      if (status[STATUS_IDLE]) fail("STATUS.IDLE with requests queued");
      ind_write(TARGET_START, 0, 3, 32'd5);
      expect_errors(32'h1 << ERROR_REFUSED, "start written while requests are queued");
      write_register(REG_KEY0, 32'h2AAA);
      expect_errors(32'h1 << ERROR_REFUSED, "key written while requests are queued");
      write_register(REG_GAP_INTERVAL, 32'd7);
      expect_errors(32'h1 << ERROR_REFUSED, "interval written while requests are queued");
      command_credit_hold[0] = 1'b0;
      drain("queued writes");
      wait_idle("queued writes");
      ind_expect(TARGET_START, 0, 3, 32'(region_start[0][3]), START_MASK, "start after a refused write");
      expect_register(REG_KEY0, {18'b0, keys[0]}, 32'h3FFF, "KEY0 after a refused write");
      expect_register(REG_GAP_INTERVAL, 32'(gap_interval), 32'hFFFF, "GAP_INTERVAL after a refused write");
      set_region(0, 3, region_start[0][3] + OFFSET_BITS'(5), region_gap[0][3], region_count[0][3]);
      expect_errors(32'h0, "start written while idle");

      note("hazards: state write while a move is in flight");
      enable_unit();
      read_hold_address[1] = translate_slot(1, move_source(1, 6));
      read_hold_valid[1] = 1'b1;
      start_move(1, 6, '1);
      disable_unit();
      ind_write(TARGET_GAP, 1, 6, 32'd17);
      expect_errors(32'h1 << ERROR_REFUSED, "gap written during a move");
      read_hold_valid[1] = 1'b0;
      drain("move during a refused write");
      wait_idle("move during a refused write");
      ind_expect(TARGET_GAP, 1, 6, 32'(region_gap[1][6]), GAP_MASK, "gap after a refused write during a move");
      enable_unit();
    endtask

    // Wait until a channel stops issuing commands
    task wait_commands_stop(input int channel, input string what);
      int last;
      int quiet = 0;
      int waited = 0;
      last = held_command_credits[channel];
      while (quiet < 20 && waited < 1000) begin
        cycles(1);
        waited++;
        quiet = (held_command_credits[channel] == last) ? quiet + 1 : 0;
        last = held_command_credits[channel];
      end
      if (quiet < 20) fail($sformatf("%s: ch%0d went on issuing commands", what, channel));
    endtask

    // Allocate a move while the pipeline stands
    // The unit's command credits are used up first, so the write that makes a move due waits at edge 8 with a
    // write to the move's source right behind it. The move is allocated during that stall, so the second write
    // must be held and land at the line's new slot after the move. The unit first uses up all it has, which must
    // be every credit that the media returned.
    task hazard_alloc_in_stall(input int channel, input int region);
      logic [27:0] line;
      logic [27:0] trigger;
      logic [27:0] new_address;
      int unused;
      int credits;
      int id;
      note($sformatf("hazards: move allocated while a write to its source waits behind the trigger, ch%0d", channel));
      line = host_at_slot(channel, move_source(channel, region));
      fill_count(channel, region, effective_interval(gap_interval) - 1, line);
      line = host_at_slot(channel, move_source(channel, region));
      new_address = translate_slot(channel, move_destination(channel, region));
      cycles(20);

      // Count the credits that the unit does not hold
      command_credit_hold[channel] = 1'b1;
      for (int i = 0; i < command_credits[channel] + 4; i++) void'(read_line(region_line(channel, other_region(region))));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      wait_commands_stop(channel, "move in a stall");
      unused = held_command_credits[channel];
      if (unused != 0) fail($sformatf("move in a stall: ch%0d stopped with %0d credits returned to it unused", channel, unused));
      command_credit_hold[channel] = 1'b0;
      drain("move in a stall");
      cycles(20);

      // Use up the command credits
      command_credit_hold[channel] = 1'b1;
      credits = held_command_credits[channel] - unused;
      for (int i = 0; i < credits; i++) void'(read_line(region_line(channel, other_region(region))));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      wait_commands_stop(channel, "move in a stall");
      if (channel_order[channel].size() != 0) fail("move in a stall: reads wait for credits the unit should hold");

      // Send the trigger and the write to the source back to back
      do trigger = region_line(channel, region);
      while (trigger == line);
      void'(write_line(trigger));
      id = write_line(line);
      cycles(60);
      command_credit_hold[channel] = 1'b0;
      wait_done(id, "move in a stall");
      drain("move in a stall");
      if (write_address_issued[result_tag[id]] != new_address) begin
        fail($sformatf("move in a stall: write to the moving line went to %07h, not to its new place %07h",
                       write_address_issued[result_tag[id]], new_address));
      end
      void'(read_line(line));
      drain("move in a stall");
    endtask

    task test_hazards();
      power_on();
      hazard_refused_in_init();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(8);
      enable_unit();
      hazard_hot_region(1, 5);
      hazard_hot_region(3, 2);
      for (int c = 0; c < CHANNELS; c++) hazard_write_read_in_move(c, 3 + c);
      hazard_copy_after_write(3, 7);
      hazard_copy_after_write(0, 7);
      hazard_race_offsets();
      for (int c = 0; c < CHANNELS; c++) hazard_hammer(c, 6);
      for (int c = 0; c < CHANNELS; c++) hazard_commit_window(c, 7);
      hazard_all_regions(2);
      hazard_all_regions(3);
      hazard_alloc_in_stall(0, 2);
      hazard_alloc_in_stall(1, 3);
      hazard_refused_when_busy();
      check_quiet("hazards");
      check_region_counts("hazards", 12);
    endtask

    // Copies

    task wait_retired(input int channel, input string what, input int limit = 3000);
      int waited = 0;
      while (retire_pending[channel].size() != 0 || dead_queue[channel].size() != 0) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: retirement on ch%0d not done", what, channel));
          return;
        end
      end
    endtask

    // Hold moves in five regions at once
    // The media holds the source reads of moves in regions 0 to 4, started in that order, so entries 0 to 4 of
    // the in-flight table stay live. The move of region 1 reads a retired source, a retirement meanwhile takes
    // entry 5, and a write held on the move of region 0 must go on once that move alone is released.
    task copies_held_moves(input int channel);
      localparam int MOVES = 5;
      logic [29:0] hold_key [MOVES];
      logic [27:0] moved_line [MOVES];
      logic [26:0] slot;
      logic [511:0] data;
      int interval = effective_interval(gap_interval);
      int write_id;
      int waited;

      note($sformatf("copies: moves held in %0d regions at once, ch%0d", MOVES, channel));

      // Retire the source slot of region 1's next move
      disable_unit();
      wait_idle("held moves");
      for (int r = 0; r < MOVES; r++) begin
        ind_write(TARGET_COUNT, channel, r, 32'd0);
        region_count[channel][r] = 0;
      end
      enable_unit();
      slot = move_source(channel, 1);
      void'(write_line(host_at_slot(channel, slot)));
      drain("held moves");
      dead_queue[channel].push_back(slot_media(slot));
      wait_retired(channel, "held moves");
      drain("held moves");

      // Bring each region one write short of its move
      disable_unit();
      wait_idle("held moves");
      for (int r = 0; r < MOVES; r++) begin
        ind_write(TARGET_COUNT, channel, r, 32'(interval - 1));
        region_count[channel][r] = interval - 1;
      end
      enable_unit();

      // Start the moves one after another behind held source reads
      for (int r = 0; r < MOVES; r++) begin
        logic [27:0] address;
        moved_line[r] = host_at_slot(channel, move_source(channel, r));
        hold_key[r] = {2'(channel), translate_slot(channel, move_source(channel, r))};
        read_hold_line[hold_key[r]] = 1'b1;
        do address = region_line(channel, r);
        while (address == moved_line[r]);
        void'(write_line(address));
        waited = 0;
        while (!move_active[channel][r] && waited < 500) begin
          cycles(1);
          waited++;
        end
        if (!move_active[channel][r]) fail($sformatf("held moves: move of region %0d never read its source", r));
      end

      // Hold a write on the first move
      data = fresh_line(moved_line[0]);
      write_id = host_push(1'b1, moved_line[0], data);
      cycles(40);
      if (request_done(write_id)) fail("held moves: write to a line under its move was not held");

      // Retire a slot beside the held moves
      dead_queue[channel].push_back(slot_media(slot_address(MOVES + 1, random32() % LINES)));
      wait_retired(channel, "retirement beside held moves");

      // Release the first move alone
      read_hold_line.delete(hold_key[0]);
      waited = 0;
      while (!request_done(write_id) && waited < 400) begin
        cycles(1);
        waited++;
      end
      if (!request_done(write_id)) fail("held moves: write still held after its move was released, while other moves wait");
      for (int r = 1; r < MOVES; r++) read_hold_line.delete(hold_key[r]);
      drain("held moves");
      for (int r = 0; r < MOVES; r++) void'(read_line(moved_line[r]));
      drain("held moves");
    endtask

    // Copies in every in-flight entry

    // Wait until a channel has issued every request sent to it
    task wait_issued(input int channel, input string what, input int limit = 2000);
      int waited = 0;
      while (host_queue.size() > 0 || host_offering || channel_order[channel].size() != 0) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: ch%0d left %0d requests unissued", what, channel, channel_order[channel].size()));
          return;
        end
      end
    endtask

    // Wait until the media holds a read of a line
    task wait_read_at(input logic [29:0] key, input string what);
      int waited = 0;
      while (!reads_at_line.exists(key) || reads_at_line[key] == 0) begin
        cycles(1);
        waited++;
        if (waited > 1000) begin
          fail($sformatf("%s: no read of %07h on ch%0d", what, key[27:0], key[29:28]));
          return;
        end
      end
    endtask

    // Use up the command credits that the unit holds
    // The media then holds every credit back, and the test hands them out through command_credit_pass.
    task credits_to_zero(input int channel, input string what);
      int held;
      command_credit_hold[channel] = 1'b1;
      command_credit_pass[channel] = 0;
      cycles(4);
      held = held_command_credits[channel];
      for (int i = 0; i < held; i++) void'(read_line(region_line(channel, random_range(0, REGIONS - 1))));
      wait_issued(channel, what);
      if (held_command_credits[channel] != 0) begin
        fail($sformatf("%s: ch%0d kept %0d command credits after using %0d", what, channel,
                       held_command_credits[channel], held));
      end
    endtask

    // Write a region up to its next move
    // While credits are held, the writes are handed exactly the credits that they need, and extra more for the copy.
    task ladder_trigger(input int channel, input int region, input logic [27:0] avoid, input int extra, input string what);
      int interval = effective_interval(gap_interval);
      int writes = (interval - 1 - region_count[channel][region] + interval) % interval + 1;
      if (command_credit_hold[channel]) command_credit_pass[channel] += 2 * writes + extra;
      for (int i = 0; i < writes; i++) begin
        logic [27:0] address;
        do address = region_line(channel, region);
        while (address == avoid);
        void'(write_line(address));
      end
      wait_issued(channel, what);
    endtask

    // Stand the pipeline behind a write without a credit
    // The write at the head waits at edge 9 and the fillers behind it, so the write to the copied line waits in
    // the mapping stages with the mapping from before the commit.
    task ladder_stall(input int channel, input int region, input logic [27:0] line, input int fillers,
                      output int head_id, output int write_id, input string what);
      logic [27:0] address;
      for (int i = 0; i <= fillers; i++) begin
        int id;
        do address = region_line(channel, region);
        while (address == line);
        id = write_line(address);
        if (i == 0) head_id = id;
      end
      write_id = host_push(1'b1, line, fresh_line(line));
      do address = region_line(channel, region);
      while (address == line);
      void'(write_line(address));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      cycles(30);
      if (request_done(head_id) || channel_order[channel].size() != fillers + 3) begin
        fail($sformatf("%s: ch%0d issued %0d of %0d writes with no command credit", what, channel,
                       fillers + 3 - channel_order[channel].size(), fillers + 3));
      end
    endtask

    // Commit a copy while the pipeline stands
    // Its source beats are let through and two credits handed out, which the copy's write beats must take ahead
    // of the waiting host write. Credits then stay held for twice the entry's five advances in cycles, so an entry
    // released by cycles and not by advances lets the waiting write through with the old mapping.
    task ladder_commit(input int channel, input int region, input bit retirement, input logic [29:0] key,
                       input int head_id, input int write_id, input int waiting, input string what);
      int done_before;
      int waited = 0;
      done_before = retirement ? retirements_done[channel] : moves_done[channel][region];
      read_hold_line.delete(key);
      cycles(30);
      command_credit_pass[channel] = 2;
      while ((retirement ? retirements_done[channel] : moves_done[channel][region]) == done_before && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (waited >= 300) fail($sformatf("%s: copy on ch%0d did not finish on two credits", what, channel));
      cycles(10);
      if (request_done(head_id) || channel_order[channel].size() != waiting) begin
        fail($sformatf("%s: a host write on ch%0d took a credit ahead of the copy's beats", what, channel));
      end
      command_credit_hold[channel] = 1'b0;
      wait_done(write_id, what);
      wait_issued(channel, what);
    endtask

    // Run one move through the stall and commit
    task ladder_move(input int channel, input int region, input int fillers, ref logic [27:0] lines [$]);
      logic [27:0] line;
      logic [29:0] key;
      int head_id;
      int write_id;
      string what;
      what = $sformatf("ladder move of region %0d", region);
      line = host_at_slot(channel, move_source(channel, region));
      key = {2'(channel), translate_slot(channel, move_source(channel, region))};
      lines.push_back(line);
      read_hold_line[key] = 1'b1;
      ladder_trigger(channel, region, line, 1, what);
      wait_read_at(key, what);
      ladder_stall(channel, region, line, fillers, head_id, write_id, what);
      ladder_commit(channel, region, 1'b0, key, head_id, write_id, fillers + 3, what);
    endtask

    // Start a region's next move and keep its source read
    task ladder_hold(input int channel, input int region, ref logic [29:0] keys [$], ref logic [27:0] lines [$]);
      logic [27:0] line;
      logic [29:0] key;
      line = host_at_slot(channel, move_source(channel, region));
      key = {2'(channel), translate_slot(channel, move_source(channel, region))};
      lines.push_back(line);
      keys.push_back(key);
      read_hold_line[key] = 1'b1;
      ladder_trigger(channel, region, line, 0, "ladder hold");
      wait_read_at(key, "ladder hold");
    endtask

    // Fill the in-flight table of one channel
    // Moves of regions 0 to 6 take entries 0 to 6 in turn, each committing while the pipeline stands behind a
    // write with no command credit and then held again, so that the next copy takes the next entry. A
    // retirement takes entry 7 the same way. With a second retirement held in entry 7, the move of region 7,
    // whose source slot is retired, takes entry 8 and is translated, but gets no credit to read. Entry 7 is
    // then released and taken by a third retirement, whose lookup comes after entry 8's, before entry 8
    // reads the spare line. Eight regions allow one move each and a partition one retirement, so entries 9
    // to 15 stay free.
    task copies_every_entry(input int channel);
      localparam int MOVE_REGIONS = REGIONS - 1;
      logic [29:0] keys [$];
      logic [27:0] lines [$];
      logic [26:0] retired;
      logic [26:0] first_slot;
      logic [26:0] second_slot;
      logic [26:0] third_slot;
      logic [27:0] line;
      logic [29:0] key;
      logic [29:0] spare_key;
      int head_id;
      int write_id;
      int done_before;
      int waited;

      note($sformatf("copies: every in-flight entry, moves and retirements committing in a stall, ch%0d", channel));
      disable_unit();
      wait_idle("every entry");
      set_gap_interval(8);
      for (int r = 0; r < REGIONS; r++) begin
        ind_write(TARGET_COUNT, channel, r, 32'd0);
        region_count[channel][r] = 0;
      end
      enable_unit();

      // Retire the source slot of region 7's next move
      retired = move_source(channel, MOVE_REGIONS);
      void'(write_line(host_at_slot(channel, retired)));
      drain("every entry");
      dead_queue[channel].push_back(slot_media(retired));
      wait_retired(channel, "every entry");
      drain("every entry");

      // Fill entries 0 to 6 with moves
      // A failed step stops the case, since every later step waits on it.
      for (int r = 0; r < MOVE_REGIONS; r++) begin
        if (errors != 0) return;
        credits_to_zero(channel, "every entry");
        ladder_move(channel, r, 1 + r % 4, lines);
        ladder_hold(channel, r, keys, lines);
      end

      // Put a retirement in entry 7
      if (errors != 0) return;
      credits_to_zero(channel, "every entry");
      first_slot = slot_address(MOVE_REGIONS, random32() % LINES);
      line = host_at_slot(channel, first_slot);
      key = {2'(channel), slot_media(first_slot)};
      lines.push_back(line);
      read_hold_line[key] = 1'b1;
      command_credit_pass[channel] = 1;
      dead_queue[channel].push_back(slot_media(first_slot));
      wait_read_at(key, "ladder retirement");
      ladder_stall(channel, MOVE_REGIONS, line, 2, head_id, write_id, "ladder retirement");
      ladder_commit(channel, MOVE_REGIONS, 1'b1, key, head_id, write_id, 5, "ladder retirement");

      // Hold a second retirement in entry 7 and queue a third
      second_slot = slot_address(MOVE_REGIONS - 1, random32() % LINES);
      third_slot = slot_address(MOVE_REGIONS - 2, random32() % LINES);
      lines.push_back(host_at_slot(channel, second_slot));
      lines.push_back(host_at_slot(channel, third_slot));
      keys.push_back({2'(channel), slot_media(third_slot)});
      read_hold_line[{2'(channel), slot_media(second_slot)}] = 1'b1;
      read_hold_line[{2'(channel), slot_media(third_slot)}] = 1'b1;
      dead_queue[channel].push_back(slot_media(second_slot));
      wait_read_at({2'(channel), slot_media(second_slot)}, "second retirement");
      dead_queue[channel].push_back(slot_media(third_slot));
      cycles(40);

      // Give entry 8 to region 7's move, translated but without a credit to read
      if (errors != 0) return;
      credits_to_zero(channel, "every entry");
      line = host_at_slot(channel, move_source(channel, MOVE_REGIONS));
      spare_key = {2'(channel), translate_slot(channel, move_source(channel, MOVE_REGIONS))};
      if (spare_key[27:26] != AREA_SPARE) fail("every entry: region 7's move source is not retired");
      lines.push_back(line);
      read_hold_line[spare_key] = 1'b1;
      ladder_trigger(channel, MOVE_REGIONS, line, 0, "entry 8");
      cycles(60);

      // Turn entry 7 over to the third retirement
      done_before = retirements_done[channel];
      read_hold_line.delete({2'(channel), slot_media(second_slot)});
      cycles(40);
      command_credit_pass[channel] = 2;
      waited = 0;
      while (retirements_done[channel] == done_before && waited < 300) begin
        cycles(1);
        waited++;
      end
      if (waited >= 300) fail("every entry: second retirement did not finish on two credits");
      cycles(300);
      command_credit_pass[channel] = 2;
      wait_read_at({2'(channel), slot_media(third_slot)}, "third retirement");
      wait_read_at(spare_key, "entry 8");

      // Commit entry 8 in a stall
      if (errors != 0) return;
      ladder_stall(channel, MOVE_REGIONS, line, 3, head_id, write_id, "entry 8");
      ladder_commit(channel, MOVE_REGIONS, 1'b0, spare_key, head_id, write_id, 6, "entry 8");

      // Let everything finish and read the copied lines
      foreach (keys[i]) read_hold_line.delete(keys[i]);
      command_credit_hold[channel] = 1'b0;
      drain("every entry");
      foreach (lines[i]) void'(read_line(lines[i]));
      drain("every entry");
    endtask

    task test_copies();
      logic [27:0] line_a;
      logic [27:0] line_b;
      logic [27:0] line_c;
      logic [26:0] slot;
      int id;

      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(2);

      // Wrap one region twice
      note("copies: region wrapped from gap 1 at start N-1");
      set_region(1, 2, OFFSET_BITS'(LINES - 1), SLOT_BITS'(1), 0);
      enable_unit();
      line_a = host_at_slot(1, slot_address(2, 0));
      line_b = host_at_slot(1, slot_address(2, LINES));
      line_c = host_at_slot(1, slot_address(2, 2));
      void'(write_line(line_a));
      void'(write_line(line_b));
      void'(write_line(line_c));
      void'(write_line(region_line(1, 2)));
      void'(write_line(region_line(1, 2)));
      void'(write_line(region_line(1, 2)));
      drain("first wrap");
      if (region_start[1][2] != 0 || region_gap[1][2] != SLOT_BITS'(LINES - 1)) begin
        fail($sformatf("first wrap left start %0d gap %0d", region_start[1][2], region_gap[1][2]));
      end
      void'(read_line(line_a));
      void'(read_line(line_b));
      void'(read_line(line_c));
      drain("first wrap");

      note("copies: region wrapped again from gap 0 at start 5");
      disable_unit();
      wait_idle("second wrap");
      set_region(1, 2, OFFSET_BITS'(5), SLOT_BITS'(0), 0);
      enable_unit();
      line_a = host_at_slot(1, slot_address(2, LINES));
      line_b = host_at_slot(1, slot_address(2, 1));
      void'(write_line(line_a));
      void'(write_line(line_b));
      drain("second wrap");
      if (region_start[1][2] != 6 || region_gap[1][2] != SLOT_BITS'(LINES)) begin
        fail($sformatf("second wrap left start %0d gap %0d", region_start[1][2], region_gap[1][2]));
      end
      void'(read_line(line_a));
      void'(read_line(line_b));
      void'(read_line(host_at_slot(1, slot_address(2, 0))));
      drain("second wrap");
      ind_expect(TARGET_START, 1, 2, 32'd6, START_MASK, "start after the second wrap");
      ind_expect(TARGET_GAP, 1, 2, 32'(LINES), GAP_MASK, "gap after the second wrap");

      // Move across retired slots
      note("copies: moves across a retired gap line and a retired slot");
      disable_unit();
      wait_idle("retired slots");
      set_gap_interval(4);
      enable_unit();
      line_a = host_at_slot(2, slot_address(6, LINES - 1));
      line_b = host_at_slot(2, slot_address(6, LINES - 2));
      void'(write_line(line_a));
      void'(write_line(line_b));
      drain("retired slots");
      dead_queue[2].push_back(slot_media(slot_address(6, LINES)));
      dead_queue[2].push_back(slot_media(slot_address(6, LINES - 2)));
      wait_retired(2, "retired slots");
      drain("retired slots");
      for (int i = 0; i < 6; i++) begin
        logic [27:0] address;
        do address = region_line(2, 6);
        while (address == line_a || address == line_b);
        void'(write_line(address));
      end
      drain("retired slots");
      if (region_gap[2][6] != SLOT_BITS'(LINES - 2)) fail($sformatf("retired slots: gap %0d after two moves", region_gap[2][6]));
      void'(read_line(line_a));
      void'(read_line(line_b));
      drain("retired slots");

      // Copy a line read with an error
      // The report waits for the move to finish and then retires the slot, which is by then the gap line
      note("copies: report of a move's source while the move is in flight");
      slot = move_source(0, 2);
      line_a = host_at_slot(0, slot);
      void'(write_line(line_a));
      drain("report during a move");
      read_hold_address[0] = translate_slot(0, slot);
      read_hold_valid[0] = 1'b1;
      start_move(0, 2, line_a);
      dead_queue[0].push_back(translate_slot(0, slot));
      cycles(100);
      if (retire_pending[0].size() != 1 || retirements_done[0] != 0) fail("report of a move's source retired during the move");
      read_hold_valid[0] = 1'b0;
      wait_retired(0, "report during a move");
      drain("report during a move");
      if (!spare_map.exists({2'd0, slot})) fail("report of a move's source did not retire the slot");
      void'(read_line(line_a));
      drain("report during a move");

      note("copies: move of a line read with an error");
      line_a = host_at_slot(3, move_source(3, 1));
      void'(write_line(line_a));
      drain("bad move");
      error_inject_address[3] = translate_slot(3, move_source(3, 1));
      error_inject_beats[3] = 2'b10;
      error_inject_valid[3] = 1'b1;
      fill_count(3, 1, 0, line_a);
      if (bad_copies[3] != 1) fail($sformatf("bad move: %0d copies written bad", bad_copies[3]));
      id = read_line(line_a);
      wait_done(id, "bad move");
      if (!result_error[id]) fail("read of a line moved with an error returned no error");
      void'(write_line(line_a));
      id = read_line(line_a);
      wait_done(id, "bad move");
      if (result_error[id]) fail("read of a bad line written again returned an error");

      note("copies: host read with a media error");
      line_b = region_line(0, 4);
      error_inject_address[0] = local_media(0, 26'(permute(line_b)));
      error_inject_beats[0] = 2'b01;
      error_inject_valid[0] = 1'b1;
      id = read_line(line_b);
      wait_done(id, "read error");
      if (!result_error[id]) fail("read with a media error returned no error");
      id = read_line(line_b);
      wait_done(id, "read error");
      if (result_error[id]) fail("second read after a transient media error returned an error");

      note("copies: retirement of a line read with an error");
      line_c = region_line(0, 7);
      void'(write_line(line_c));
      drain("bad retirement");
      error_inject_address[0] = local_media(0, 26'(permute(line_c)));
      error_inject_beats[0] = 2'b01;
      error_inject_valid[0] = 1'b1;
      dead_queue[0].push_back(local_media(0, 26'(permute(line_c))));
      wait_retired(0, "bad retirement");
      drain("bad retirement");
      if (bad_copies[0] != 1) fail($sformatf("bad retirement: %0d copies written bad", bad_copies[0]));
      id = read_line(line_c);
      wait_done(id, "bad retirement");
      if (!result_error[id]) fail("read of a line retired with an error returned no error");

      copies_held_moves(1);
      copies_every_entry(0);

      check_quiet("copies");
      check_log("copies");
      expect_errors(32'h0, "copies");
    endtask

    // Retirement

    // Pick slots that crowd the table
    // These 64 slots of channel 0 have only 16 candidate places among them, so an install is refused by the 17th.
    function logic [26:0] crowded_slot(int index);
      logic [26:0] basis [6] = '{27'h100, 27'h1000000, 27'h20, 27'h12000, 27'h10000, 27'h200000};
      logic [26:0] slot = 27'h0400;
      for (int i = 0; i < 6; i++) begin
        if ((index >> i) & 1) slot ^= basis[i];
      end
      return slot;
    endfunction

    // Retire crowded slots until the first refusal
    task retire_crowded(input int channel);
      logic [26:0] crowded [$];
      logic [26:0] used [$];
      logic [26:0] refused_slot;
      logic [31:0] value;
      bit refused;
      bit failed;
      int waited;
      int refused_before;
      note($sformatf("retire: crowded slots until the first refused install, ch%0d", channel));
      for (int i = 0; i < 64; i++) crowded.push_back(crowded_slot(i));
      crowded.shuffle();
      refused = 1'b0;
      failed = 1'b0;
      refused_before = installs_refused[channel];
      for (int i = 0; i < crowded.size() && !refused && !failed; i++) begin
        waited = 0;
        used.push_back(crowded[i]);
        dead_queue[channel].push_back(slot_media(crowded[i]));
        while ((dead_queue[channel].size() != 0 || retire_pending[channel].size() != 0) && waited < 600) begin
          cycles(20);
          waited += 20;
        end
        if (retire_pending[channel].size() != 0) begin
          read_register(REG_ERROR, value);
          fail($sformatf("retire: crowded slot %07h not retired as predicted (ERROR %02h)", crowded[i], value[5:0]));
          failed = 1'b1;
        end else if (installs_refused[channel] != refused_before) begin
          refused = 1'b1;
          refused_slot = crowded[i];
          cycles(200);
          note($sformatf("retire: install %0d of crowded slot %07h refused", i + 1, refused_slot));
        end
      end
      if (!refused) fail("no install was refused with 64 slots over 16 places");
      if (used.size() > 17) fail($sformatf("first refusal after %0d installs over 16 places", used.size()));
      expect_errors(32'h1 << ERROR_INSTALL, "refused install");
      check_counts("refused install");
      expect_register(REG_FREE_COUNT, 32'(SPARE_LINES - retirements_done[0] - retirements_done[1] - retirements_done[2]
                                    - retirements_done[3]), 32'hFFF, "FREE_COUNT plus installed entries");
      check_crowded_table(channel, used, refused_slot, refused);
    endtask

    // Check installs and the refusal
    task check_crowded_table(input int channel, ref logic [26:0] slots [$], input logic [26:0] refused,
                             input bit was_refused);
      logic [31:0] table_entry [bit [9:0]];
      logic [31:0] value;
      for (int i = 0; i < slots.size(); i++) begin
        for (int b = 0; b < SPARE_BANKS; b++) begin
          bit [9:0] place = {2'(b), spare_row(b, slots[i])};
          if (!table_entry.exists(place)) begin
            ind_read(TARGET_SPARE, channel, int'(place), value);
            table_entry[place] = value;
          end
        end
      end
      foreach (table_entry[place]) begin
        if (table_entry[place] != table_word[channel][place[9:8]][place[7:0]]) begin
          fail($sformatf("ch%0d bank %0d row %02h holds %08h where the install rule leaves %08h", channel, place[9:8],
                         place[7:0], table_entry[place], table_word[channel][place[9:8]][place[7:0]]));
        end
      end
      foreach (slots[i]) begin
        int found = 0;
        bit retired = spare_map.exists({2'(channel), slots[i]});
        for (int b = 0; b < SPARE_BANKS; b++) begin
          logic [31:0] entry = table_entry[{2'(b), spare_row(b, slots[i])}];
          if (entry[31] && spare_entry_slot(b, spare_row(b, slots[i]), entry) == slots[i]) begin
            found++;
            if (!spare_entry_ok(entry)) fail($sformatf("spare entry %08h has bad parity", entry));
            if (!retired || entry[11:1] != spare_map[{2'(channel), slots[i]}]) begin
              fail($sformatf("spare entry %08h for slot %07h does not match its retirement", entry, slots[i]));
            end
          end
        end
        if (found != (retired ? 1 : 0)) fail($sformatf("slot %07h found %0d times in the spare table", slots[i], found));
      end
      if (was_refused) begin
        for (int b = 0; b < SPARE_BANKS; b++) begin
          logic [7:0] row = spare_row(b, refused);
          logic [31:0] entry = table_entry[{2'(b), row}];
          if (!entry[31]) fail($sformatf("install of %07h refused with bank %0d row %0d free", refused, b, row));
          else begin
            logic [26:0] occupant = spare_entry_slot(b, row, entry);
            for (int other = 0; other < SPARE_BANKS; other++) begin
              bit [9:0] place = {2'(other), spare_row(other, occupant)};
              if (other != b && table_entry.exists(place) && !table_entry[place][31]) begin
                fail($sformatf("install of %07h refused while occupant %07h could move to bank %0d", refused, occupant, other));
              end
            end
          end
        end
      end
    endtask

    // Relocate for an install while the pipeline stands
    // The table is written so that the new slot's four places are full and the bank-0 occupant can move only to
    // bank 3, to a row with bit 1 set whose neighbour two rows down is full. Reads of the same channel wait
    // meanwhile for command credits that the media returns slowly, so the pipeline stands in most cycles and
    // the probe of the occupant's places is read again in a stall.
    task retire_probe_in_stall(input int channel);
      logic [26:0] slot;
      logic [7:0] candidate [SPARE_BANKS];
      logic [7:0] alternative [SPARE_BANKS];
      logic [7:0] neighbour;
      logic [18:0] tag;
      logic [7:0] low;
      logic [26:0] occupant;
      logic [9:0] filled [$];
      logic [9:0] touched [$];
      logic [26:0] written [$];
      bit found;

      note($sformatf("retire: relocation probed while the pipeline stands, ch%0d", channel));
      slot = slot_address(2, 'h0345 + channel);
      for (int b = 0; b < SPARE_BANKS; b++) candidate[b] = spare_row(b, slot);

      // Choose the bank-0 occupant
      found = 1'b0;
      for (int k = 1; k < 4096 && !found; k++) begin
        tag = 19'(k * 32'h0002F5B1);
        low = candidate[0] ^ spare_hash(0, tag);
        occupant = {tag, low};
        for (int b = 1; b < SPARE_BANKS; b++) alternative[b] = low ^ spare_hash(b, tag);
        neighbour = alternative[3] & 8'hFD;
        found = alternative[3][1] && occupant != slot && alternative[1] != candidate[1] && alternative[2] != candidate[2]
                && alternative[3] != candidate[3] && neighbour != candidate[3];
        for (int b = 0; b < SPARE_BANKS; b++) found = found && !table_word[channel][b][candidate[b]][31];
        found = found && !table_word[channel][1][alternative[1]][31] && !table_word[channel][2][alternative[2]][31]
                && !table_word[channel][3][alternative[3]][31] && !table_word[channel][3][neighbour][31];
      end
      if (!found) begin
        fail("retire: no occupant found for the relocation probe");
        return;
      end

      // Fill the places, each entry for a slot of its own
      for (int b = 0; b < SPARE_BANKS; b++) filled.push_back({2'(b), candidate[b]});
      filled.push_back({2'd1, alternative[1]});
      filled.push_back({2'd2, alternative[2]});
      filled.push_back({2'd3, neighbour});
      touched = filled;
      touched.push_back({2'd3, alternative[3]});
      drain("relocation in a stall");
      disable_unit();
      wait_idle("relocation in a stall");
      foreach (filled[i]) begin
        logic [18:0] entry_tag = (i == 0) ? tag : 19'(tag ^ (19'(i) << 12));
        logic [26:0] entry_slot = spare_entry_slot(int'(filled[i][9:8]), filled[i][7:0], {1'b1, entry_tag, 12'b0});
        foreach (written[j]) begin
          if (written[j] == entry_slot) fail("retire: two probe entries name one slot");
        end
        if (entry_slot == slot) fail("retire: a probe entry names the new slot");
        written.push_back(entry_slot);
        table_write(channel, filled[i], spare_entry(entry_slot, 11'(2040 + i)));
        spare_map[{2'(channel), entry_slot}] = 11'(2040 + i);
      end
      forget_host_data();

      // Slow the command credits and keep reads waiting for them
      command_credit_spacing[channel] = 5;
      enable_unit();
      for (int i = 0; i < 100; i++) void'(read_line(region_line(channel, random_range(0, REGIONS - 1))));
      cycles(60);
      dead_queue[channel].push_back(slot_media(slot));
      while (dead_queue[channel].size() != 0) cycles(1);
      if (table_word[channel][3][alternative[3]] != spare_entry(occupant, 11'd2040)) begin
        fail("retire: the install rule did not move the bank-0 occupant to bank 3");
      end
      wait_retired(channel, "relocation in a stall");
      drain("relocation in a stall");
      command_credit_spacing[channel] = 0;
      cycles(100);

      // Compare the places and clear the probe entries
      disable_unit();
      wait_idle("relocation in a stall");
      foreach (touched[i]) begin
        logic [9:0] place = touched[i];
        ind_expect(TARGET_SPARE, channel, int'(place), table_word[channel][place[9:8]][place[7:0]], 32'hFFFFFFFF,
                   "place after a relocation probed in a stall");
        if (table_word[channel][place[9:8]][place[7:0]][31]
            && spare_entry_slot(int'(place[9:8]), place[7:0], table_word[channel][place[9:8]][place[7:0]]) != slot) begin
          table_write(channel, place, 32'h0);
        end
      end
      foreach (written[i]) spare_map.delete({2'(channel), written[i]});
      forget_host_data();
      enable_unit();
    endtask

    task test_retire();
      logic [26:0] slot;
      logic [31:0] value;
      int head;
      logic [27:0] line;
      int errors_expected;
      int refused_writes;

      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));

      note("retire: report while disabled waits for enable");
      enable_unit();
      cycles(20);
      disable_unit();
      slot = slot_address(3, 'h1234);
      dead_queue[1].push_back(slot_media(slot));
      cycles(300);
      if (retire_pending[1].size() != 1 || retirements_done[1] != 0) fail("report processed while disabled");
      enable_unit();
      wait_retired(1, "report after enable");
      line = host_at_slot(1, slot);
      void'(write_line(line));
      void'(read_line(line));
      drain("retired line");

      note("retire: duplicate reports back to back");
      slot = slot_address(5, 'h0777);
      dead_queue[2].push_back(slot_media(slot));
      dead_queue[2].push_back(slot_media(slot));
      dead_queue[2].push_back(slot_media(slot_address(5, 'h0778)));
      wait_retired(2, "back-to-back duplicates");
      drain("back-to-back duplicates");
      cycles(50);
      note("retire: duplicate report far apart");
      dead_queue[2].push_back(slot_media(slot));
      cycles(200);
      drain("duplicate far apart");
      note("retire: reports that name no line");
      dead_queue[1].push_back({2'd3, 26'h0000123});
      dead_queue[1].push_back({AREA_GAP, 26'(REGIONS)});
      dead_queue[1].push_back({AREA_SPARE, 26'(SPARE_LINES)});
      dead_queue[1].push_back({AREA_GAP, 26'h2000000 + 26'(REGIONS - 1)});
      cycles(200);
      check_counts("reports that name no line");
      expect_errors(32'h0, "reports that name no line");
      note("retire: dead spare line");
      dead_queue[2].push_back(spare_media(11'(spare_map[{2'd2, slot}])));
      cycles(200);
      check_counts("duplicates");
      expect_errors(32'h1 << ERROR_SPARE_DEAD, "dead spare line");

      retire_probe_in_stall(3);
      for (int c = 0; c < CHANNELS; c++) retire_crowded(c);

      // The install must write its own place only. Invalid entries that still hold other bits sit where a
      // needless relocation of an empty bank-0 place would land, and must be left as they are.
      note("retire: installs beside invalid entries that hold data");
      drain("invalid entries");
      disable_unit();
      wait_idle("invalid entries");
      for (int c = 0; c < CHANNELS; c++) begin
        slot = slot_address(6, 'h0500 + c);
        for (int b = 1; b < SPARE_BANKS; b++) table_write(c, {2'(b), spare_row(0, slot)}, 32'h0123_4567 ^ b);
      end
      enable_unit();
      for (int c = 0; c < CHANNELS; c++) dead_queue[c].push_back(slot_media(slot_address(6, 'h0500 + c)));
      for (int c = 0; c < CHANNELS; c++) wait_retired(c, "invalid entries");
      drain("invalid entries");
      disable_unit();
      wait_idle("invalid entries");
      for (int c = 0; c < CHANNELS; c++) begin
        slot = slot_address(6, 'h0500 + c);
        for (int b = 0; b < SPARE_BANKS; b++) begin
          logic [9:0] place = {2'(b), spare_row(0, slot)};
          ind_expect(TARGET_SPARE, c, int'(place), table_word[c][b][place[7:0]], 32'hFFFFFFFF, "entry beside an install");
        end
        for (int b = 1; b < SPARE_BANKS; b++) table_write(c, {2'(b), spare_row(0, slot)}, 32'h0);
      end
      enable_unit();

      note("retire: reports on all four channels at once");
      for (int c = 0; c < CHANNELS; c++) dead_queue[c].push_back(slot_media(slot_address(4 + c, 'h0100 + c)));
      for (int c = 0; c < CHANNELS; c++) wait_retired(c, "four channels");
      drain("four channels");
      check_counts("four channels");

      // The entry at the head has two bits in error and is dropped, and the one after it has one, which is
      // corrected. The pool is then empty for the second report.
      note("retire: pool of two entries, one uncorrectable and one with a single-bit error");
      drain("pool");
      disable_unit();
      wait_idle("pool");
      head = free_ids[0];
      ind_expect(TARGET_FREE_POINTER, 0, 0, 32'(SPARE_LINES - free_ids.size()), 32'hFFF, "free-list head");
      ind_expect(TARGET_FREE_POINTER, 0, 1, 32'(free_ids.size()), 32'hFFF, "free-list count");
      ind_expect(TARGET_FREE_ENTRY, 0, head, {16'b0, secded_encode(11'(head))}, 32'hFFFF, "free-list entry");
      ind_write(TARGET_FREE_ENTRY, 0, head, {16'b0, secded_encode(11'(head)) ^ 16'h0081});
      ind_write(TARGET_FREE_ENTRY, 0, head + 1, {16'b0, secded_encode(11'(head + 1)) ^ 16'h0040});
      ind_write(TARGET_FREE_POINTER, 0, 1, 32'd2);
      free_ids.delete();
      free_ids.push_back(head + 1);
      expect_errors(32'h0, "pool settings written while idle");
      enable_unit();
      dead_queue[3].push_back(slot_media(slot_address(1, 'h00ABC)));
      wait_retired(3, "last spare");
      dead_queue[3].push_back(slot_media(slot_address(1, 'h00ABD)));
      cycles(300);
      drain("empty pool");
      if (spare_map[{2'd3, slot_address(1, 'h00ABC)}] != 11'(head + 1)) fail("single-bit error in a free-list entry not corrected");
      expect_register(REG_FREE_COUNT, 32'h0, 32'hFFF, "FREE_COUNT after the pool ran out");
      errors_expected = (1 << ERROR_POOL_EMPTY) | (1 << ERROR_ECC);
      expect_errors(errors_expected, "empty pool");

      note("retire: spare entry with bad parity");
      drain("parity");
      disable_unit();
      wait_idle("parity");
      slot = slot_address(5, 'h0033);
      table_write(2, {2'd1, spare_row(1, slot)}, spare_entry(slot, 11'd5) ^ 32'h1);
      enable_unit();
      line = host_at_slot(2, slot);
      void'(write_line(line));
      void'(read_line(line));
      drain("parity");
      expect_errors(32'h1 << ERROR_PARITY, "read of a bad-parity entry");
      disable_unit();
      wait_idle("parity");

      // Retire the slot in bank 0, so that each report of it is dropped and also reads the bad word in bank 1.
      // The drop record goes first, so the parity event can still wait for a record credit after the unit is
      // disabled and everything else is empty. An idle-only write then lands at offsets around that moment.
      note("retire: parity events of dropped reports pending as the unit is disabled");
      table_write(2, {2'd0, spare_row(0, slot)}, spare_entry(slot, 11'd7));
      spare_map[{2'd2, slot}] = 11'd7;
      forget_host_data();
      refused_writes = 0;
      for (int offset = 0; offset < 16; offset += 2) begin
        logic [31:0] interval;
        int requested = effective_interval(gap_interval) + 1;
        bit accepted;
        enable_unit();
        cycles(20);
        fork
          begin
            write_register(REG_CTRL, 32'h0);
            unit_enabled = 1'b0;
            fork
              begin
                cycles(4);
                ready_forbidden = 1'b1;
                cycles(12);
                dead_credit_forbidden = 1'b1;
              end
            join_none
            write_register(REG_GAP_INTERVAL, 32'(requested));
          end
          begin
            cycles(offset);
            for (int i = 0; i < DEAD_CREDITS; i++) dead_queue[2].push_back(slot_media(slot));
          end
        join
        read_register(REG_GAP_INTERVAL, interval);
        accepted = interval[15:0] == 16'(requested);
        if (!accepted && interval[15:0] != 16'(gap_interval)) begin
          fail($sformatf("GAP_INTERVAL reads %0d after a write of %0d over %0d", interval[15:0], requested, gap_interval));
        end
        if (accepted) gap_interval = requested;
        else refused_writes++;
        cycles(20);
        enable_unit();
        wait_retired(2, "parity events at disable");
        cycles(40);
        disable_unit();
        wait_idle("parity events at disable");
        expect_errors((32'h1 << ERROR_PARITY) | (accepted ? 32'h0 : 32'h1 << ERROR_REFUSED), "parity events at disable");
      end
      note($sformatf("retire: %0d of 8 interval writes refused around the disable", refused_writes));
      table_write(2, {2'd0, spare_row(0, slot)}, 32'h0);
      spare_map.delete({2'd2, slot});
      forget_host_data();
      table_write(2, {2'd1, spare_row(1, slot)}, 32'h0);

      note("retire: one slot in two banks, the lower bank wins");
      slot = slot_address(6, 'h0044);
      table_write(2, {2'd3, spare_row(3, slot)}, spare_entry(slot, 11'd1500));
      table_write(2, {2'd1, spare_row(1, slot)}, spare_entry(slot, 11'd1400));
      spare_map[{2'd2, slot}] = 11'd1400;
      forget_host_data();
      enable_unit();
      line = host_at_slot(2, slot);
      void'(write_line(line));
      void'(read_line(line));
      drain("two banks");
      disable_unit();
      wait_idle("two banks");
      spare_map.delete({2'd2, slot});
      table_write(2, {2'd3, spare_row(3, slot)}, 32'h0);
      table_write(2, {2'd1, spare_row(1, slot)}, 32'h0);
      forget_host_data();
      enable_unit();
      check_quiet("retire");
      check_log("retire");
    endtask

    // Reports during a move

    // Report a slot while a gap move of its region is live
    // Variant 0 retires the move's destination slot first and reports it again, variant 1 does the same with the
    // source, and variant 2 reports the source twice with neither retired. Each gives one drop. With hold set,
    // the media keeps the copy's source read until the reports have been looked up.
    task move_drop_trial(input int trial, input int variant, input int delay, input bit hold);
      int channel;
      int region;
      int gap;
      int id;
      longint taken;
      logic [26:0] source;
      logic [26:0] destination;
      logic [26:0] reported;
      logic [27:0] line;
      logic [31:0] value;
      int dropped_before;
      int log_before;
      int log_records;
      longint report_cycle;
      longint copy_read;
      longint commit;
      string what;

      channel = trial % CHANNELS;
      region = (3 * trial + 1) % REGIONS;
      gap = 3000 + 16 * trial;
      source = slot_address(region, gap - 1);
      destination = slot_address(region, gap);
      reported = (variant == 0) ? destination : source;
      what = $sformatf("retire_move_drop: variant %0d, %0d cycles, ch%0d", variant, delay, channel);
      if (hold) what = {what, ", copy held"};

      // Set the region while idle
      drain(what);
      disable_unit();
      wait_idle(what);
      set_region(channel, region, OFFSET_BITS'(random32()), SLOT_BITS'(gap), 1);
      enable_unit();
      read_register(REG_DROPPED, value);
      dropped_before = int'(value[8 * channel +: 8]);
      read_register(REG_LOG_COUNT, value);
      log_before = int'(value[15:0]);
      log_records = 0;

      // Retire the reported slot first
      if (variant != 2) begin
        dead_queue[channel].push_back(slot_media(reported));
        wait_retired(channel, what);
        drain(what);
        log_records++;
        cycles(20);
        read_register(REG_DROPPED, value);
        if (int'(value[8 * channel +: 8]) != dropped_before) begin
          fail($sformatf("%s: DROPPED went from %0d to %0d on the first report", what, dropped_before,
                         value[8 * channel +: 8]));
        end
      end

      // Write one other line of the region, so its move falls due
      if (hold) begin
        read_hold_address[channel] = translate_slot(channel, source);
        read_hold_valid[channel] = 1'b1;
      end
      do line = region_line(channel, region);
      while (line == host_at_slot(channel, source) || line == host_at_slot(channel, destination));
      id = write_line(line);
      do @(posedge clk);
      while (!result_accepted.exists(id) || cycle < result_accepted[id] + delay - 1);
      taken = result_accepted[id];

      // Report the slot while the copy is live
      @(negedge clk);
      dead_queue[channel].push_back(slot_media(reported));
      if (variant == 2) dead_queue[channel].push_back(slot_media(reported));
      while (dead_queue[channel].size() != 0) cycles(1);
      report_cycle = cycle;
      cycles(20);
      read_hold_valid[channel] = 1'b0;
      while (moves_due[channel][region] != 0) cycles(1);
      copy_read = copy_read_cycle[channel];
      commit = commit_cycle[channel];
      if (variant == 2) begin
        wait_retired(channel, what);
        log_records++;
      end
      drain(what);
      cycles(40);

      // Count the drop and the records
      read_register(REG_DROPPED, value);
      note($sformatf("%s: report %0d cycles after the write, copy read %0d and commit %0d cycles after the report, DROPPED +%0d",
                     what, report_cycle - taken, copy_read - report_cycle, commit - report_cycle,
                     int'(value[8 * channel +: 8]) - dropped_before));
      if (int'(value[8 * channel +: 8]) != dropped_before + 1) begin
        fail($sformatf("%s: DROPPED of ch%0d went from %0d to %0d, one drop expected", what, channel, dropped_before,
                       value[8 * channel +: 8]));
      end
      read_register(REG_LOG_COUNT, value);
      if (int'(value[15:0]) != log_before + log_records) begin
        fail($sformatf("%s: LOG_COUNT went from %0d to %0d, %0d records expected", what, log_before, value[15:0],
                       log_records));
      end
      ind_expect(TARGET_LOG_RECORD, 0, (log_before + log_records - 1) % 256, {2'(channel), OUTCOME_RETIRED, reported},
                 32'hFFFFFFFF, {what, ": record"});
      if (region_gap[channel][region] != SLOT_BITS'(gap - 1)) begin
        fail($sformatf("%s: the model's gap is %0d after the move", what, region_gap[channel][region]));
      end
    endtask

    task test_retire_move_drop();
      int trial = 0;
      int delays [4] = '{7, 12, 20, 30};

      // Step off the clock edge first
      // An earlier program may leave the unit enabled, and the host monitor judges host_req_ready on this edge.
      @(negedge clk);
      power_on();
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(2);
      for (int c = 0; c < CHANNELS; c++) begin
        read_latency_min[c] = 3;
        read_latency_max[c] = 12;
      end
      enable_unit();

      for (int hold = 1; hold >= 0; hold--) begin
        for (int variant = 0; variant < 3; variant++) begin
          foreach (delays[i]) begin
            move_drop_trial(trial, variant, delays[i], hold[0]);
            trial++;
          end
        end
      end
      check_quiet("retire_move_drop");
      check_log("retire_move_drop");
      check_region_counts("retire_move_drop");
    endtask

    // Registers

    // Race an idle-only write with a BIST start
    // The TAP asks for a run while a write of GAP_INTERVAL, or of a region's start through IND_DATA, is on its
    // way. The run is accepted, since the unit is idle, and the write is either done before the run or refused
    // after it starts, so the state changes exactly when ERROR.REFUSED stays clear. A core reset then ends the run.
    task race_trial(input int target, input int offset, output bit changed);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      logic [31:0] error;
      logic [31:0] status;
      logic [31:0] mask;
      string what;
      what = $sformatf("%s written %0d ns into a BIST request", (target == 0) ? "GAP_INTERVAL" : "region start", offset);
      mask = (target == 0) ? 32'hFFFF : START_MASK;
      if (target == 0) begin
        old_value = 32'(gap_interval);
        new_value = 32'(random_range(200, 60000));
      end else begin
        int region = random_range(0, REGIONS - 1);
        write_register(REG_IND_SELECT, ind_address(TARGET_START, 0, region));
        old_value = 32'(region_start[0][region]);
        new_value = 32'(OFFSET_BITS'(random32()));
      end

      // Start both from a falling edge of TCK
      @(negedge tck);
      fork
        bist_request();
        begin
          #(offset * 1ns);
          write_register(target == 0 ? REG_GAP_INTERVAL : REG_IND_DATA, new_value);
        end
      join

      // Check that the write was done or refused, not both or neither
      read_register(REG_STATUS, status);
      read_register(target == 0 ? REG_GAP_INTERVAL : REG_IND_DATA, value);
      read_register(REG_ERROR, error);
      if (!status[STATUS_BIST_ACTIVE]) fail($sformatf("%s: the BIST run was not accepted", what));
      changed = (value & mask) == (new_value & mask);
      if (!changed && (value & mask) != (old_value & mask)) begin
        fail($sformatf("%s: reads %0h, neither the old %0h nor the new %0h", what, value & mask, old_value, new_value));
      end
      if (changed == error[ERROR_REFUSED]) begin
        fail($sformatf("%s: the write %s and ERROR reads %02h", what, changed ? "took effect" : "changed nothing",
                       error[5:0]));
      end
      if ((error[5:0] & ~6'(1 << ERROR_REFUSED)) != 0) fail($sformatf("%s: ERROR reads %02h", what, error[5:0]));
      core_reset(16);
      wait_init();
    endtask

    // Sweep the write across the start of the run
    // Offsets 4 ns apart, one reg_clk cycle, find the first write that is refused. The last offset before it is
    // then tried with the TAP's phase moved 1, 2 and 3 ns, which puts the write in each clk cycle between the two.
    task registers_race_bist(input int first_offset, input int last_offset);
      note("registers: idle-only writes racing a BIST start");
      for (int target = 0; target < 2; target++) begin
        int refused_at = -1;
        int done_count = 0;
        int refused_count = 0;
        for (int offset = first_offset; offset <= last_offset; offset += 4) begin
          bit changed;
          if (errors != 0) return;
          race_trial(target, offset, changed);
          if (changed) done_count++;
          else refused_count++;
          if (!changed && refused_at < 0) refused_at = offset;
        end
        if (done_count == 0 || refused_at < 0) begin
          fail($sformatf("registers: %0d writes done and %0d refused, so the sweep missed the BIST start",
                         done_count, refused_count));
        end else begin
          for (int phase = 1; phase < 4; phase++) begin
            bit changed;
            tck_stretch_ns = 1.0;
            race_trial(target, refused_at - 4, changed);
            if (changed) done_count++;
            else refused_count++;
          end
        end
        note($sformatf("registers: %s written %0d times before the run and refused %0d times, first refused at %0d ns",
                       (target == 0) ? "GAP_INTERVAL" : "region start", done_count, refused_count, refused_at));
      end
    endtask

    task test_registers();
      logic [11:0] unlisted [10] = '{12'h005, 12'h007, 12'h00B, 12'h00F, 12'h013, 12'h01F, 12'h022, 12'h100,
                                    12'h800, 12'hFFF};
      logic [11:0] read_only [5] = '{REG_ID, REG_STATUS, REG_DROPPED, REG_FREE_COUNT, REG_LOG_COUNT};
      logic [31:0] value;
      int channel;
      int moves_before;

      power_on();

      note("registers: reset values");
      expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL");
      expect_register(REG_STATUS, 32'h3, 32'h7, "STATUS");
      expect_register(REG_ERROR, 32'h0, 32'h3F, "ERROR");
      expect_register(REG_GAP_INTERVAL, 32'd100, 32'hFFFF, "GAP_INTERVAL");
      expect_register(REG_KEY0, 32'h0, 32'h3FFF, "KEY0");
      expect_register(REG_KEY1, 32'h0, 32'h3FFF, "KEY1");
      expect_register(REG_KEY2, 32'h0, 32'h3FFF, "KEY2");
      expect_register(REG_DROPPED, 32'h0, 32'hFFFFFFFF, "DROPPED");
      expect_register(REG_FREE_COUNT, 32'd2048, 32'hFFF, "FREE_COUNT");
      expect_register(REG_LOG_COUNT, 32'h0, 32'hFFFF, "LOG_COUNT");
      expect_register(REG_IND_SELECT, 32'h0, 32'hF3000FFF, "IND_SELECT");
      expect_register(REG_IND_DATA, 32'h0, START_MASK, "IND_DATA of region 0 start");

      note("registers: indirect state after reset");
      for (int i = 0; i < 6; i++) begin
        channel = i % CHANNELS;
        ind_expect(TARGET_START, channel, (5 * i) % REGIONS, 32'h0, START_MASK, "start");
        ind_expect(TARGET_GAP, channel, (7 * i + 3) % REGIONS, 32'(LINES), GAP_MASK, "gap");
        ind_expect(TARGET_COUNT, channel, (3 * i + 1) % REGIONS, 32'h0, 32'hFFFF, "write count");
        ind_expect(TARGET_SPARE, channel, random_range(0, 1023), 32'h0, 32'hFFFFFFFF, "spare entry");
      end
      for (int i = 0; i < 12; i++) begin
        int entry = (i < 8) ? i : (i == 8) ? 2047 : random_range(0, 2047);
        ind_expect(TARGET_FREE_ENTRY, 0, entry, {16'b0, secded_encode(11'(entry))}, 32'hFFFF, "free-list entry");
      end
      ind_expect(TARGET_FREE_POINTER, 0, 0, 32'h0, 32'hFFF, "free-list head");
      ind_expect(TARGET_FREE_POINTER, 0, 1, 32'd2048, 32'hFFF, "free-list count");
      ind_expect(TARGET_LOG_POINTER, 0, 0, 32'h0, 32'hFF, "log pointer");
      ind_expect(TARGET_LOG_RECORD, 0, 0, 32'h0, 32'hFFFFFFFF, "log record");
      ind_expect(TARGET_LOG_RECORD, 0, 255, 32'h0, 32'hFFFFFFFF, "log record");

      note("registers: unlisted addresses read 0 and ignore writes");
      foreach (unlisted[i]) begin
        write_register(unlisted[i], 32'hFFFFFFFF);
        expect_register(unlisted[i], 32'h0, 32'hFFFFFFFF, "unlisted address");
      end
      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after unlisted writes");
      expect_register(REG_GAP_INTERVAL, 32'd100, 32'hFFFF, "GAP_INTERVAL after unlisted writes");

      note("registers: read-only registers ignore writes");
      foreach (read_only[i]) write_register(read_only[i], 32'h5A5A5A5A);
      expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
      expect_register(REG_STATUS, 32'h3, 32'h7, "STATUS after a write");
      expect_register(REG_DROPPED, 32'h0, 32'hFFFFFFFF, "DROPPED after a write");
      expect_register(REG_FREE_COUNT, 32'd2048, 32'hFFF, "FREE_COUNT after a write");
      expect_register(REG_LOG_COUNT, 32'h0, 32'hFFFF, "LOG_COUNT after a write");
      ind_write(TARGET_LOG_RECORD, 0, 7, 32'h12345678);
      ind_expect(TARGET_LOG_RECORD, 0, 7, 32'h0, 32'hFFFFFFFF, "log record after a write");
      ind_write(TARGET_LOG_POINTER, 0, 0, 32'h55);
      ind_expect(TARGET_LOG_POINTER, 0, 0, 32'h0, 32'hFF, "log pointer after a write");
      expect_errors(32'h0, "writes while idle");

      note("registers: read-write registers while idle");
      foreach (keys[k]) begin
        write_register(REG_KEY0 + 12'(k), 32'hFFFFFFFF);
        expect_register(REG_KEY0 + 12'(k), 32'h3FFF, 32'h3FFF, "key of all ones");
        write_register(REG_KEY0 + 12'(k), 32'h2A5A + k);
        expect_register(REG_KEY0 + 12'(k), 32'h2A5A + k, 32'h3FFF, "key pattern");
      end
      keys[0] = 14'h2A5A;
      keys[1] = 14'h2A5B;
      keys[2] = 14'h2A5C;
      write_register(REG_GAP_INTERVAL, 32'hFFFF1234);
      expect_register(REG_GAP_INTERVAL, 32'h1234, 32'hFFFF, "GAP_INTERVAL pattern");
      write_register(REG_IND_SELECT, 32'hFFFFFFFF);
      expect_register(REG_IND_SELECT, 32'hF3000FFF, 32'hF3000FFF, "IND_SELECT of all ones");
      for (int i = 0; i < 4; i++) begin
        int region = REGIONS - 1 - i;
        logic [OFFSET_BITS-1:0] start = OFFSET_BITS'(random32());
        logic [SLOT_BITS-1:0] gap = SLOT_BITS'(random_range(0, LINES));
        logic [15:0] count = 16'(random_range(0, 99));
        ind_write(TARGET_START, i, region, 32'(start));
        ind_write(TARGET_GAP, i, region, 32'(gap));
        ind_write(TARGET_COUNT, i, region, {16'b0, count});
        ind_expect(TARGET_START, i, region, 32'(start), START_MASK, "start written");
        ind_expect(TARGET_GAP, i, region, 32'(gap), GAP_MASK, "gap written");
        ind_expect(TARGET_COUNT, i, region, {16'b0, count}, 32'hFFFF, "write count written");
        ind_expect(TARGET_START, i, region - 1, 32'h0, START_MASK, "start of a neighbouring region");
        region_start[i][region] = start;
        region_gap[i][region] = gap;
        region_count[i][region] = count;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int place = 32'h0C5 + 32'h100 * c;
        table_write(c, 10'(place), 32'h0123_4567 + c);
        ind_expect(TARGET_SPARE, c, place, 32'h0123_4567 + c, 32'hFFFFFFFF, "spare entry written");
        ind_expect(TARGET_SPARE, (c + 1) % CHANNELS, place, 32'h0, 32'hFFFFFFFF, "spare entry of another channel");
        table_write(c, 10'(place), 32'h0);
      end
      ind_write(TARGET_FREE_ENTRY, 0, 77, 32'h0000_BEEF);
      ind_expect(TARGET_FREE_ENTRY, 0, 77, 32'h0000_BEEF, 32'hFFFF, "free-list entry written");
      ind_write(TARGET_FREE_ENTRY, 0, 77, {16'b0, secded_encode(11'd77)});
      ind_write(TARGET_FREE_POINTER, 0, 0, 32'd5);
      ind_expect(TARGET_FREE_POINTER, 0, 0, 32'd5, 32'hFFF, "free-list head written");
      ind_write(TARGET_FREE_POINTER, 0, 0, 32'd0);
      expect_errors(32'h0, "state written while idle");

      note("registers: indirect values and indexes outside the ranges");
      ind_write(TARGET_GAP, 0, 2, GAP_MASK);
      ind_expect(TARGET_GAP, 0, 2, 32'(LINES), 32'hFFFFFFFF, "gap written above N");
      ind_write(TARGET_START, 0, REGIONS, 32'h5);
      ind_write(TARGET_COUNT, 0, REGIONS, 32'h7);
      ind_expect(TARGET_START, 0, REGIONS, 32'h0, 32'hFFFFFFFF, "start of a region beyond the last");
      ind_expect(TARGET_START, 0, 0, 32'h0, 32'hFFFFFFFF, "start of region 0 after a write beyond the last region");
      ind_expect(TARGET_COUNT, 0, 0, 32'h0, 32'hFFFFFFFF, "count of region 0 after a write beyond the last region");
      // An index beyond the last region reads 0 even where the region that
      // its low bits name holds non-zero state: region 1 of channel 0 is set
      // to non-zero start, gap and count, read at index REGIONS + 1, and
      // set back.
      begin
        logic [OFFSET_BITS-1:0] kept_start = region_start[0][1];
        logic [SLOT_BITS-1:0] kept_gap = region_gap[0][1];
        int kept_count = region_count[0][1];
        ind_write(TARGET_START, 0, 1, 32'h5);
        ind_write(TARGET_GAP, 0, 1, 32'h3);
        ind_write(TARGET_COUNT, 0, 1, 32'h7);
        ind_expect(TARGET_START, 0, 1, 32'h5, START_MASK, "start of region 1 set for the reads beyond the last region");
        ind_expect(TARGET_GAP, 0, 1, 32'h3, GAP_MASK, "gap of region 1 set for the reads beyond the last region");
        ind_expect(TARGET_COUNT, 0, 1, 32'h7, 32'hFFFF, "count of region 1 set for the reads beyond the last region");
        ind_expect(TARGET_START, 0, REGIONS + 1, 32'h0, 32'hFFFFFFFF, "start beyond the last region, region 1 non-zero");
        ind_expect(TARGET_GAP, 0, REGIONS + 1, 32'h0, 32'hFFFFFFFF, "gap beyond the last region, region 1 non-zero");
        ind_expect(TARGET_COUNT, 0, REGIONS + 1, 32'h0, 32'hFFFFFFFF, "count beyond the last region, region 1 non-zero");
        ind_write(TARGET_START, 0, 1, 32'(kept_start));
        ind_write(TARGET_GAP, 0, 1, 32'(kept_gap));
        ind_write(TARGET_COUNT, 0, 1, 32'(kept_count));
        ind_expect(TARGET_START, 0, 1, 32'(kept_start), START_MASK, "start of region 1 set back");
        ind_expect(TARGET_GAP, 0, 1, 32'(kept_gap), GAP_MASK, "gap of region 1 set back");
        ind_expect(TARGET_COUNT, 0, 1, 32'(kept_count), 32'hFFFF, "count of region 1 set back");
      end
      ind_write(TARGET_SPARE, 1, 1024, 32'h8000_0001);
      ind_expect(TARGET_SPARE, 1, 1024, 32'h0, 32'hFFFFFFFF, "spare entry beyond the table");
      ind_expect(TARGET_SPARE, 1, 0, 32'h0, 32'hFFFFFFFF, "spare entry 0 after a write beyond the table");
      ind_expect(TARGET_FREE_ENTRY, 0, 2048, 32'h0, 32'hFFFFFFFF, "free-list entry beyond the list");
      ind_expect(TARGET_LOG_RECORD, 0, 256, 32'h0, 32'hFFFFFFFF, "log record beyond the log");
      ind_expect(TARGET_LOG_POINTER, 0, 1, 32'h0, 32'hFFFFFFFF, "log pointer index 1");
      ind_expect(TARGET_FREE_POINTER, 0, 2, 32'h0, 32'hFFFFFFFF, "free-list pointer index 2");
      ind_write(TARGET_FREE_POINTER, 0, 1, 32'd5);
      ind_write(TARGET_FREE_POINTER, 0, 1, 32'hFFF);
      ind_expect(TARGET_FREE_POINTER, 0, 1, 32'd2048, 32'hFFFFFFFF, "free-list count written above 2,048");
      ind_write(TARGET_FREE_POINTER, 0, 0, 32'd2049);
      ind_expect(TARGET_FREE_POINTER, 0, 0, 32'd1, 32'hFFFFFFFF, "free-list head written as 2,049");
      ind_write(TARGET_FREE_POINTER, 0, 0, 32'd0);
      expect_errors(32'h0, "indirect writes outside the ranges");

      note("registers: interval below 2 moves every second write");
      write_register(REG_GAP_INTERVAL, 32'd0);
      gap_interval = 0;
      ready_forbidden = 1'b0;
      write_register(REG_CTRL, 32'h1);
      unit_enabled = 1'b1;
      forget_host_data();
      expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL enabled");
      expect_register(REG_STATUS, 32'h2, 32'h7, "STATUS while enabled");
      for (int i = 0; i < 10; i++) void'(write_line(region_line(1, 6)));
      drain("interval below 2");
      if (moves_done[1][6] != 5) fail($sformatf("interval 0: %0d moves for 10 writes", moves_done[1][6]));

      note("registers: idle-only state refused while enabled");
      write_register(REG_GAP_INTERVAL, 32'd50);
      expect_errors(32'h1 << ERROR_REFUSED, "GAP_INTERVAL while enabled");
      for (int k = 0; k < 3; k++) begin
        write_register(REG_KEY0 + 12'(k), 32'h1111);
        expect_errors(32'h1 << ERROR_REFUSED, "key while enabled");
      end
      for (int target = 0; target < 6; target++) begin
        int index = (target == TARGET_FREE_POINTER) ? 1 : 4;
        ind_read(target, 1, index, value);
        ind_write(target, 1, index, ~value);
        expect_errors(32'h1 << ERROR_REFUSED, $sformatf("target %0d while enabled", target));
        ind_expect(target, 1, index, value, 32'hFFFFFFFF, "state after a refused write");
      end
      expect_register(REG_GAP_INTERVAL, 32'd0, 32'hFFFF, "GAP_INTERVAL after a refused write");
      expect_register(REG_KEY1, 32'h2A5B, 32'h3FFF, "KEY1 after a refused write");

      note("registers: sticky error bits clear only by writing 1");
      write_register(REG_KEY2, 32'h1);
      write_register(REG_ERROR, 32'h0);
      expect_register(REG_ERROR, 32'h1, 32'h3F, "ERROR after writing 0");
      write_register(REG_ERROR, 32'h3E);
      expect_register(REG_ERROR, 32'h1, 32'h3F, "ERROR after writing 1 to other bits");
      write_register(REG_ERROR, 32'h1);
      expect_register(REG_ERROR, 32'h0, 32'h3F, "ERROR after writing 1");

      note("registers: traffic with the keys written");
      for (int i = 0; i < 200; i++) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      check_quiet("registers");
      disable_unit();
      wait_idle("registers");
      expect_register(REG_STATUS, 32'h3, 32'h7, "STATUS when idle again");

      note("registers: a write count through all 16 bits, every region");
      set_gap_interval(16'hFFFF);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < REGIONS; r++) begin
          ind_write(TARGET_COUNT, c, r, 32'hFFF0);
          region_count[c][r] = 16'hFFF0;
        end
      end
      enable_unit();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < REGIONS; r++) void'(write_line(region_line(c, r)));
      end
      drain("full count");
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < REGIONS; r++) begin
          ind_expect(TARGET_COUNT, c, r, 32'(region_count[c][r]), 32'hFFFF, "write count with every bit read");
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        moves_before = moves_done[c][4 + c];
        for (int i = 0; i < 13; i++) void'(write_line(region_line(c, 4 + c)));
        drain("full count");
        ind_expect(TARGET_COUNT, c, 4 + c, 32'hFFFE, 32'hFFFF, "write count below the interval");
        if (moves_done[c][4 + c] != moves_before) fail("move before the count reached the interval");
        void'(write_line(region_line(c, 4 + c)));
        void'(write_line(region_line(c, 4 + c)));
        drain("full count");
        ind_expect(TARGET_COUNT, c, 4 + c, 32'h1, 32'hFFFF, "write count after the interval");
        if (moves_done[c][4 + c] != moves_before + 1) begin
          fail($sformatf("ch%0d: %0d moves when the count reached the interval", c, moves_done[c][4 + c] - moves_before));
        end
      end
      disable_unit();
      check_quiet("registers");
      registers_race_bist(296, 352);
    endtask

    // Memory BIST

    task test_bist();
      logic [63:0] raw;
      logic [31:0] status;
      logic [31:0] signature [MACROS];
      logic [31:0] spare_entry_before;
      logic [26:0] slot;
      bit [9:0] place;
      longint started;
      int polls;

      power_on();

      note("bist: IDCODE after reset, instruction capture and BYPASS");
      tap_idle(1);
      tap_data(32, 64'h0, raw);
      if (raw[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after TAP reset reads %08h", raw[31:0]));
      tap_read(IR_IDCODE, 32, raw);
      if (raw[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %08h", raw[31:0]));
      tap_instruction(IR_BYPASS);
      tap_data(9, 64'h1A5, raw);
      if (raw[8:0] != {8'hA5, 1'b0}) fail($sformatf("BYPASS shifted out %03h", raw[8:0]));
      tap_instruction(4'h3);
      tap_data(9, 64'h0C3, raw);
      if (raw[8:0] != {8'hC3, 1'b0}) fail($sformatf("unlisted instruction shifted out %03h", raw[8:0]));
      bist_status(status);
      if (status[2:0] != 3'b000 || status[30:4] != 0) fail($sformatf("BIST_STATUS after reset reads %08h", status));
      note("bist: TAP pause and exit states");
      tap_paths();

      note("bist: request in mid-traffic is refused");
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(8);
      enable_unit();
      slot = slot_address(2, 'h0055);
      dead_queue[0].push_back(slot_media(slot));
      for (int i = 0; i < 1200; i++) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      cycles(200);
      bist_request();
      bist_status(status);
      if (!status[2] || status[0]) fail($sformatf("BIST in mid-traffic: BIST_STATUS %08h", status));
      expect_register(REG_STATUS, 32'h0, 32'h4, "STATUS.BIST_ACTIVE after a refused request");
      drain("bist traffic");
      bist_status(status);
      if (!status[2]) fail("BIST refused bit cleared without an accepted run");

      note("bist: run while idle");
      disable_unit();
      wait_idle("bist");
      for (int b = 0; b < SPARE_BANKS; b++) begin
        logic [31:0] entry;
        ind_read(TARGET_SPARE, 0, {b[1:0], spare_row(b, slot)}, entry);
        if (entry[31] && spare_entry_slot(b, spare_row(b, slot), entry) == slot) begin
          spare_entry_before = entry;
          place = {2'(b), spare_row(b, slot)};
        end
      end
      bist_request();
      started = cycle;
      expect_register(REG_STATUS, 32'h4, 32'h4, "STATUS.BIST_ACTIVE during a run");
      enable_unit();
      ready_forbidden = 1'b1;
      cycles(200);
      write_register(REG_CTRL, 32'h0);
      unit_enabled = 1'b0;
      polls = 0;
      do begin
        cycles(500);
        bist_status(status);
        polls++;
      end while (!status[1] && polls < 120);
      note($sformatf("bist: done after %0d cycles, BIST_STATUS %08h", cycle - started, status));
      if (cycle - started > 50000) fail($sformatf("BIST took %0d cycles", cycle - started));
      if (!status[1] || status[0] || status[2]) fail($sformatf("BIST_STATUS %08h after a run", status));
      if (!status[3] || status[30:4] != 0) fail($sformatf("BIST failed macros %07h", status[30:4]));

      note("bist: signatures");
      for (int m = 0; m < MACROS; m++) begin
        tap_instruction(IR_BIST_SELECT);
        tap_data(5, 64'(m), raw);
        tap_read(IR_BIST_SIGNATURE, 32, raw);
        signature[m] = raw[31:0];
      end

      // Compare each macro with the first of its type
      for (int m = 0; m < 24; m++) begin
        int first = (m % 6 < 2) ? 0 : 2;
        if (signature[m] != signature[first]) fail($sformatf("signature of macro %0d %08h differs from macro %0d's", m, signature[m], first));
      end
      note($sformatf("bist: signatures %08h %08h %08h, %08h %08h %08h, %08h %08h", signature[0], signature[7],
                     signature[18], signature[2], signature[15], signature[26], signature[24], signature[25]));
      if (signature[0] != signature[7] || signature[0] != signature[18]) fail("line buffer signatures differ");
      if (signature[2] != signature[15] || signature[2] != signature[26]) fail("256x32 signatures differ");
      if (signature[24] != signature[25]) fail("free-list signatures differ");
      if (signature[0] == 0 || signature[2] == 0 || signature[24] == 0) fail("a BIST signature is zero");

      note("bist: state after the run, restore and traffic");
      wait_idle("after bist");
      ind_expect(TARGET_SPARE, 0, int'(place), 32'h0, 32'hFFFFFFFF, "spare entry after BIST");
      expect_register(REG_FREE_COUNT, 32'd2048, 32'hFFF, "FREE_COUNT after BIST");
      ind_expect(TARGET_FREE_ENTRY, 0, 0, {16'b0, secded_encode(11'd0)}, 32'hFFFF, "free-list entry after BIST");
      check_region_counts("after bist", 8);
      clear_table();
      table_write(0, place, spare_entry_before);
      ind_write(TARGET_FREE_POINTER, 0, 0, 32'(SPARE_LINES - free_ids.size()));
      ind_write(TARGET_FREE_POINTER, 0, 1, 32'(free_ids.size()));
      expect_errors(32'h0, "restore after BIST");
      log_expected.delete();
      log_known = 1'b0;
      enable_unit();
      void'(read_line(host_at_slot(0, slot)));
      for (int i = 0; i < 600; i++) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      check_quiet("bist");
    endtask

    // Resets

    task check_reset_registers(input string what);
      expect_register(REG_CTRL, 32'h0, 32'h1, {what, ": CTRL"});
      expect_register(REG_GAP_INTERVAL, 32'd100, 32'hFFFF, {what, ": GAP_INTERVAL"});
      expect_register(REG_KEY0, 32'h0, 32'h3FFF, {what, ": KEY0"});
      expect_register(REG_ERROR, 32'h0, 32'h3F, {what, ": ERROR"});
      expect_register(REG_FREE_COUNT, 32'd2048, 32'hFFF, {what, ": FREE_COUNT"});
      expect_register(REG_DROPPED, 32'h0, 32'hFFFFFFFF, {what, ": DROPPED"});
      ind_expect(TARGET_GAP, 2, 7, 32'(LINES), GAP_MASK, {what, ": gap"});
    endtask

    // Start traffic for a reset to cut
    task busy_unit(input int requests);
      wait_idle("before traffic");
      set_keys(14'(random32()), 14'(random32()), 14'(random32()));
      set_gap_interval(random_range(3, 12));
      cpl_stall_max = 40;
      cpl_run_max = 20;
      enable_unit();
      for (int i = 0; i < requests; i++) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      dead_queue[random_range(0, 3)].push_back(slot_media(slot_address(random_range(0, REGIONS - 1), random32() % LINES)));
    endtask

    // Run traffic after a reset
    task traffic_after_reset(input string what, input int requests);
      cpl_stall_max = 0;
      enable_unit();
      for (int i = 0; i < requests; i++) void'(host_push(random_range(0, 1), random_address(), fresh_line(0)));
      check_quiet(what);
    endtask

    // Drop queued traffic at a reset
    function void drop_queued_traffic();
      host_queue.delete();
      for (int c = 0; c < CHANNELS; c++) dead_queue[c].delete();
    endfunction

    // Use every command credit returned after a core reset
    // The media returns its first command credit on the first edge at which the unit takes one. Channel 1 has a
    // single credit, which must carry all its commands, and channel 0, whose credits are then held, must issue
    // one command for each of its credits before it waits.
    task check_credits_used(input string what);
      int id;
      for (int c = 0; c < CHANNELS; c++) begin
        if (first_command_credit_edge[c] != command_credit_edge) begin
          fail($sformatf("%s: ch%0d media returned its first command credit on edge %0d after rst_n rose, not on edge %0d",
                         what, c, first_command_credit_edge[c], command_credit_edge));
        end
      end

      note($sformatf("%s: ch1 with %0d command credit", what, command_credits[1]));
      id = write_line(region_line(1, random_range(0, REGIONS - 1)));
      wait_done(id, {what, ": write on a single credit"}, 500);
      id = read_line(region_line(1, random_range(0, REGIONS - 1)));
      wait_done(id, {what, ": read on a single credit"}, 500);

      note($sformatf("%s: ch0 issues a command for each of its %0d credits", what, command_credits[0]));
      command_credit_hold[0] = 1'b1;
      for (int i = 0; i < command_credits[0] + 4; i++) void'(read_line(region_line(0, random_range(0, REGIONS - 1))));
      while (host_queue.size() > 0 || host_offering) cycles(1);
      wait_commands_stop(0, what);
      if (held_command_credits[0] != 0) begin
        fail($sformatf("%s: ch0 stopped issuing with %0d of its %0d command credits unused", what,
                       held_command_credits[0], command_credits[0]));
      end
      command_credit_hold[0] = 1'b0;
    endtask

    task test_reset_core();
      logic [31:0] value;
      longint delay_functional [CHANNELS];
      longint delay_test [CHANNELS];
      int usual_credits;
      int id;
      power_on();

      note("reset_core: core reset alone in mid-traffic");
      busy_unit(3000);
      cycles(random_range(300, 900));
      drop_queued_traffic();
      usual_credits = command_credits[1];
      command_credits[1] = 1;
      fork
        core_reset(16);
        begin
          // Offer a request from the first cycle after the reset
          @(posedge rst_n);
          id = read_line(random_address());
        end
      join
      read_register(REG_STATUS, value);
      if (value[STATUS_INIT_DONE]) fail("STATUS.INIT_DONE right after a core reset");
      wait_init();
      if (request_done(id)) fail("request taken before the unit was enabled");
      check_reset_registers("after core reset");
      cpl_stall_max = 0;
      enable_unit();
      check_credits_used("core reset in traffic");
      traffic_after_reset("core reset in traffic", 800);

      // Give ch1 its usual credits again, which the media returns after the next core reset
      command_credits[1] = usual_credits;

      note("reset_core: core reset at each cycle of a register access");
      disable_unit();
      wait_idle("core reset in register access");
      for (int offset = 0; offset < 28; offset++) begin
        logic [31:0] select;
        logic [31:0] pattern = ind_address(3, offset % CHANNELS, 12'h100 + offset);
        bit ok;
        fork
          access(1'b1, REG_IND_SELECT, pattern, value, ok);
          begin
            repeat (offset) @(posedge clk);
            core_reset(16);
          end
        join
        if (!ok) fail($sformatf("register write cut by a core reset at offset %0d never completed", offset));
        wait_init();
        read_register(REG_IND_SELECT, select);
        if ((select & 32'hF3000FFF) != 0 && (select & 32'hF3000FFF) != pattern) begin
          fail($sformatf("IND_SELECT reads %08h after a write of %08h cut by a core reset", select, pattern));
        end
        expect_errors(32'h0, "after a cut register write");
      end

      note("reset_core: core reset at each cycle of a BIST start");
      for (int offset = 0; offset < 8; offset++) begin
        logic [63:0] unused;
        logic [31:0] status;
        int polls = 0;
        tap_instruction(IR_BIST_START);
        fork
          tap_data(1, 64'd1, unused);
          begin
            // The request is updated at the falling edge after the last shift
            repeat (5) @(posedge tck);
            @(negedge tck);
            repeat (offset * 2) @(posedge clk);
            core_reset(16);
          end
        join
        wait_init();
        do begin
          bist_status(status);
          polls++;
          if (status[0]) cycles(1000);
        end while (status[0] && polls < 20);
        if (status[0]) fail("BIST never finished after a cut start");
        if (status[1] && (!status[3] || status[30:4] != 0)) fail($sformatf("BIST after a cut start: %08h", status));
        wait_idle("after a cut BIST start");
        expect_register(REG_STATUS, 32'h3, 32'h7, "STATUS after a cut BIST start");
        log_known = !status[1];
      end

      note("reset_core: minimum-length core reset, then traffic");
      busy_unit(400);
      cycles(150);
      drop_queued_traffic();
      core_reset(16);
      wait_init();
      check_reset_registers("after a minimum core reset");
      traffic_after_reset("minimum core reset", 600);

      // The response credits leave a fixed number of cycles after initialization, which starts once the reset
      // has passed the top's synchronizer and the partition's. With test_mode high neither delays it.
      note("reset_core: test_mode bypasses the reset synchronizers");
      disable_unit();
      wait_idle("test mode");
      reset_credit_delays(delay_functional);
      test_mode = 1'b1;
      cycles(4);
      reset_credit_delays(delay_test);
      test_mode = 1'b0;
      cycles(4);
      core_reset(16);
      wait_init();
      for (int c = 0; c < CHANNELS; c++) begin
        if (delay_functional[c] - delay_test[c] != 4) begin
          fail($sformatf("ch%0d: first response credit %0d cycles after the reset in functional mode, %0d in test mode",
                         c, delay_functional[c], delay_test[c]));
        end
      end
      note($sformatf("reset_core: first response credit %0d cycles after the reset, %0d with test_mode high",
                     delay_functional[0], delay_test[0]));
    endtask

    // Time the first response credit after a core reset
    task reset_credit_delays(output longint delay [CHANNELS]);
      longint released;
      int waited = 0;
      core_reset(16);
      released = cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        while (first_response_credit[c] < 0 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        delay[c] = first_response_credit[c] - released;
      end
      if (waited >= 2000) fail("no response credit after a core reset");
      wait_init();
    endtask

    task test_reset_reg();
      logic [31:0] value;
      bit ok;
      power_on();

      note("reset_reg: register port reset alone in mid-traffic and mid-access");
      busy_unit(2500);
      cycles(300);
      fork
        access(1'b0, REG_STATUS, '0, value, ok);
        begin
          repeat (2) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (8) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      if (ok) fail("register access completed through a register port reset");

      note("reset_reg: access in the first cycle after the reset");
      expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID right after a register port reset");
      expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL kept through a register port reset");
      expect_register(REG_KEY0, {18'b0, keys[0]}, 32'h3FFF, "KEY0 kept through a register port reset");
      expect_register(REG_GAP_INTERVAL, 32'(gap_interval), 32'hFFFF, "GAP_INTERVAL kept through a register port reset");
      drain("register port reset in traffic");

      note("reset_reg: register port reset at each cycle of an access");
      disable_unit();
      wait_idle("register port reset");
      for (int offset = 0; offset < 16; offset++) begin
        logic [31:0] interval;
        logic [31:0] old_interval = 32'(gap_interval);
        logic [31:0] new_interval = 32'(200 + offset);
        fork
          access(1'b1, REG_GAP_INTERVAL, new_interval, value, ok);
          begin
            repeat (offset) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b0;
            repeat (8) @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join
        read_register(REG_GAP_INTERVAL, interval);
        if (interval[15:0] != old_interval[15:0] && interval[15:0] != new_interval[15:0]) begin
          fail($sformatf("GAP_INTERVAL reads %0d after a cut write of %0d over %0d", interval[15:0], new_interval, old_interval));
        end
        gap_interval = int'(interval[15:0]);
        expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a cut access");
      end
      expect_errors(32'h0, "register port resets");

      note("reset_reg: register port reset during reads");
      for (int offset = 0; offset < 12; offset += 3) begin
        fork
          access(1'b0, REG_ID, '0, value, ok);
          begin
            repeat (offset) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b0;
            repeat (8) @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join
        if (ok && value != ID_VALUE) fail($sformatf("read of ID cut by a reset returned %08h", value));
        expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a cut read");
      end
      traffic_after_reset("register port resets", 600);
    endtask

    task test_reset_tap();
      logic [63:0] raw;
      logic [31:0] status;
      logic [31:0] signature_zero;
      longint started;
      power_on();

      note("reset_tap: TAP reset alone in mid-traffic");
      busy_unit(1500);
      cycles(200);
      tap_instruction(IR_BYPASS);
      tap_reset_pulse(4);

      note("reset_tap: access in the first cycle after the reset");
      tap_idle(1);
      tap_data(32, 64'h0, raw);
      if (raw[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE right after a TAP reset reads %08h", raw[31:0]));
      drain("TAP reset in traffic");

      note("reset_tap: TAP reset during a BIST run");
      disable_unit();
      wait_idle("TAP reset during BIST");
      bist_request();
      started = cycle;
      cycles(1500);
      tap_reset_pulse(4);
      tap_idle(1);
      expect_register(REG_STATUS, 32'h4, 32'h4, "BIST still active after a TAP reset");
      do begin
        cycles(500);
        bist_status(status);
      end while (!status[1] && cycle - started < 50000);
      if (!status[1] || !status[3] || status[30:4] != 0) fail($sformatf("BIST across a TAP reset: %08h", status));
      wait_idle("after BIST");
      reset_free_list();
      forget_host_data();
      log_expected.delete();
      check_counts("after BIST");

      note("reset_tap: TAP reset clears BIST_SELECT");
      tap_instruction(IR_BIST_SELECT);
      tap_data(5, 64'd0, raw);
      tap_read(IR_BIST_SIGNATURE, 32, raw);
      signature_zero = raw[31:0];
      tap_instruction(IR_BIST_SELECT);
      tap_data(5, 64'd9, raw);
      tap_read(IR_BIST_SIGNATURE, 32, raw);
      if (raw[31:0] == signature_zero) fail("macros 0 and 9 have one signature, so the select check is blind");
      tap_instruction(IR_BIST_SELECT);
      tap_data(5, 64'd9, raw);
      tap_reset_pulse(4);
      tap_idle(1);
      tap_read(IR_BIST_SIGNATURE, 32, raw);
      if (raw[31:0] != signature_zero) fail($sformatf("signature %08h after a TAP reset, not macro 0's", raw[31:0]));

      note("reset_tap: TAP reset at each cycle of a BIST start");
      for (int offset = -2; offset < 2; offset++) begin
        logic [63:0] unused;
        int polls = 0;
        tap_instruction(IR_BIST_START);
        fork
          tap_data(1, 64'd1, unused);
          begin
            repeat (5 + offset) @(posedge tck);
            @(negedge tck);
            trst_n = 1'b0;
            repeat (4) @(negedge tck);
            trst_n = 1'b1;
          end
        join
        tap_reset_by_tms();
        do begin
          bist_status(status);
          polls++;
          if (status[0]) cycles(1000);
        end while (status[0] && polls < 20);
        if (status[0]) fail("BIST never finished after a TAP reset in its start");
        if (status[1] && (!status[3] || status[30:4] != 0)) fail($sformatf("BIST after a TAP reset in its start: %08h", status));
        wait_idle("TAP reset in a BIST start");
      end
      reset_free_list();
      forget_host_data();
      log_expected.delete();
      traffic_after_reset("TAP resets", 600);
    endtask

    // TAP reset after a BIST start

    // Request a run and reset the TAP some clk cycles after the edge that leaves Update-DR
    // The request is either abandoned or taken as a run of an idle unit, so BIST_STATUS reads 0 or done and all
    // passed, and never refused.
    task bist_trst_trial(input int spacing, output bit started);
      logic [31:0] status;
      bit unused;
      int polls = 0;
      string what = $sformatf("bist_trst: TAP reset %0d clk cycles after Update-DR", spacing);

      // Start from an idle unit
      core_reset(16);
      wait_init();
      wait_idle(what);
      bist_status(status);
      if (status != 32'h0) fail($sformatf("%s: BIST_STATUS reads %08h before the request", what, status));

      // Scan one bit into BIST_START
      tap_instruction(IR_BIST_START);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b1, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);

      // Pulse trst_n after the spacing, for four TCK cycles
      trst_by_clk = 1'b1;
      repeat (spacing) @(posedge clk);
      tms = 1'b1;
      trst_n = 1'b0;
      @(negedge tck);
      repeat (4) @(negedge tck);
      trst_n = 1'b1;
      cycles(2);
      trst_by_clk = 1'b0;
      tap_reset_by_tms();

      // Wait for any run to end
      bist_status(status);
      while (status[0] && polls < 20) begin
        cycles(polls == 0 ? 4500 : 500);
        bist_status(status);
        polls++;
      end
      started = status[1];
      if (started) note($sformatf("%s: BIST_STATUS %08h, run", what, status));
      else note($sformatf("%s: BIST_STATUS %08h, abandoned", what, status));
      if (status != 32'h0 && status != 32'h0000000A) begin
        fail($sformatf("%s: BIST_STATUS reads %08h, expected 0 or 0000000a", what, status));
      end
      wait_idle(what);
    endtask

    task test_bist_trst();
      int spacings [8] = '{0, 12, 24, 40, 60, 80, 100, 400};
      int runs = 0;

      // Step off the clock edge first
      // An earlier program may leave the unit enabled, and the host monitor judges host_req_ready on this edge.
      @(negedge clk);
      power_on();
      foreach (spacings[i]) begin
        bit started;
        bist_trst_trial(spacings[i], started);
        if (started) runs++;
      end
      note($sformatf("bist_trst: %0d of %0d requests ran", runs, $size(spacings)));
      traffic_after_reset("bist_trst", 400);
    endtask

    task test_reset_all();
      logic [63:0] raw;
      power_on();

      for (int round = 0; round < 2; round++) begin
        note($sformatf("reset_all: random state, round %0d", round));
        busy_unit(random_range(300, 2000));
        cycles(random_range(50, 1500));
        fork
          begin
            logic [31:0] value;
            bit ok;
            access(random_range(0, 1), 12'(random_range(0, 40)), random32(), value, ok);
          end
          begin
            logic [63:0] unused;
            tap_data(random_range(1, 40), {random32(), random32()}, unused);
          end
          begin
            cycles(random_range(0, 60));
            drop_queued_traffic();
            fork
              core_reset(16);
              begin
                #(real'(random_range(0, 40)));
                @(negedge reg_clk);
                reg_rst_n = 1'b0;
                repeat (8) @(negedge reg_clk);
                reg_rst_n = 1'b1;
              end
              begin
                #(real'(random_range(0, 40)));
                @(negedge tck);
                trst_n = 1'b0;
                repeat (4) @(negedge tck);
                trst_n = 1'b1;
              end
            join
          end
        join
        note("reset_all: accesses right after the resets");
        tap_reset_by_tms();
        tap_data(32, 64'h0, raw);
        if (raw[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after all resets reads %08h", raw[31:0]));
        wait_init();
        check_reset_registers("after all resets");
        traffic_after_reset("all resets", 600);
        disable_unit();
      end
    endtask

  endclass

endpackage
