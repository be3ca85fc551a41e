// Channel retirement path

module wlr_channel_retire
  import wlr_pkg::*;
  import wlr_channel_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          advance,
  input  logic                          enable,
  input  logic                          running,

  // Dead-line queue
  input  logic                          dead_head_valid,
  input  logic [MEDIA_ADDR_BITS-1:0]    dead_head_address,
  output logic                          dead_pop,

  // Lookups and raw accesses through the mapping pipeline
  output logic                          dead_request,
  output logic [SLOT_ADDR_BITS-1:0]     dead_slot,
  input  logic                          dead_grant,
  output logic                          table_op_request,
  input  logic                          table_op_grant,
  output logic [SPARE_BANKS-1:0]        op_enable,
  output logic                          op_write,
  output logic [8*SPARE_BANKS-1:0]      op_rows,
  output logic [31:0]                   op_data,
  input  logic                          s6_valid,
  input  logic [2:0]                    s6_kind,
  input  logic [32*SPARE_BANKS-1:0]     table_words,
  input  logic                          s7_valid,
  input  logic [2:0]                    s7_kind,
  input  logic                          s7_spare,
  input  logic                          s7_parity_error,
  input  logic                          match_move,
  input  logic                          match_retire,
  input  logic [ENTRY_BITS-1:0]         match_move_entry,
  input  logic [INFLIGHT_ENTRIES-1:0]   live,

  // Spare IDs from the spare-pool manager
  output logic                          spare_req,
  input  logic                          spare_grant,
  input  logic                          spare_empty,
  input  logic [SPARE_ID_BITS-1:0]      spare_id,

  // Copy to the spare line
  output logic                          alloc_request,
  output logic [SLOT_ADDR_BITS-1:0]     alloc_source,
  output logic [SPARE_ID_BITS-1:0]      alloc_spare,
  input  logic                          alloc_grant,
  input  logic [ENTRY_BITS-1:0]         alloc_index,
  output logic                          block_valid,
  output logic [SLOT_ADDR_BITS-1:0]     block_slot,
  input  logic                          commit_valid,
  input  logic                          commit_retire,
  input  logic [ENTRY_BITS-1:0]         commit_index,

  // Retirement records
  output logic                          ret_valid,
  output logic [31:0]                   ret_record,
  input  logic                          ret_credit,

  output logic                          retire_busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_WAIT,
    STATE_PROBE,
    STATE_RELOCATE,
    STATE_CLEAR,
    STATE_SPARE,
    STATE_ALLOCATE,
    STATE_COPY,
    STATE_INSTALL,
    STATE_RECORD,
    STATE_RELEASE
  } state_t;

  state_t                      state;
  logic [SLOT_ADDR_BITS-1:0]   slot;
  logic [31:0]                 words [SPARE_BANKS];
  logic [SPARE_BANKS-1:0]      probe_valid;
  logic [1:0]                  occupant;
  logic [1:0]                  place_bank;
  logic [7:0]                  place_row;
  logic [1:0]                  alternative_bank;
  logic [7:0]                  alternative_row [SPARE_BANKS];
  logic [7:0]                  candidate_row [SPARE_BANKS];
  logic [7:0]                  occupant_low;
  logic [SPARE_TAG_BITS-1:0]   occupant_tag;
  logic [SPARE_ID_BITS-1:0]    spare;
  logic [ENTRY_BITS-1:0]       entry;
  logic                        has_entry;
  logic [ENTRY_BITS-1:0]       wait_entry;
  logic [2:0]                  outcome;
  logic [SLOT_ADDR_BITS-1:0]   record_value;
  logic                        lookup_busy;
  logic                        op_busy;
  logic                        op_complete;
  logic                        op_state;
  logic                        decision;
  logic                        candidate_free;
  logic [1:0]                  free_bank;
  logic                        alternative_free;
  logic [1:0]                  free_alternative;
  logic                        spare_grant_in;
  logic                        spare_empty_in;
  logic [SPARE_ID_BITS-1:0]    spare_id_in;
  logic                        ret_credit_in;
  logic [1:0]                  ret_credits;
  logic                        head_spare_dead;
  logic                        head_unmapped;
  logic [SLOT_ADDR_BITS-1:0]   head_slot;
  logic                        start_report;
  logic                        send_record;
  logic                        send_parity;
  logic                        parity_pending;
  logic                        enter_spare;

  // Convert the head report
  assign head_spare_dead = (dead_head_address[MEDIA_ADDR_BITS-1:MEDIA_INDEX_BITS] == AREA_SPARE)
                           && (dead_head_address[MEDIA_INDEX_BITS-1:SPARE_ID_BITS] == '0);
  assign head_unmapped = (dead_head_address[MEDIA_ADDR_BITS-1:MEDIA_INDEX_BITS] == AREA_SPARE)
                         || (dead_head_address[MEDIA_ADDR_BITS-1:MEDIA_INDEX_BITS] == 2'd3)
                         || ((dead_head_address[MEDIA_ADDR_BITS-1:MEDIA_INDEX_BITS] == AREA_GAP)
                             && (dead_head_address[MEDIA_INDEX_BITS-1:REGION_BITS] != '0));

  always_comb begin
    if (dead_head_address[MEDIA_ADDR_BITS-1:MEDIA_INDEX_BITS] == AREA_GAP) begin
      head_slot = {dead_head_address[REGION_BITS-1:0], REGION_LINES};
    end else begin
      head_slot = {dead_head_address[CHANNEL_ADDR_BITS-1:OFFSET_BITS], 1'b0, dead_head_address[OFFSET_BITS-1:0]};
    end
  end

  assign start_report = (state == STATE_IDLE) && dead_head_valid && enable && running;

  // Compute candidate and alternative rows
  assign occupant_tag = words[occupant][30:12];
  assign occupant_low = candidate_row[occupant] ^ bank_hash(occupant, occupant_tag);

  always_comb begin
    for (int bank = 0; bank < SPARE_BANKS; bank++) begin
      candidate_row[bank] = bank_row(2'(bank), slot);
    end
  end

  always_comb begin
    for (int bank = 0; bank < SPARE_BANKS; bank++) begin
      alternative_row[bank] = occupant_low ^ bank_hash(2'(bank), occupant_tag);
    end
  end

  // Decide at edge 7
  assign decision = advance && s7_valid && (s7_kind == ITEM_DEAD);

  // Find free places in bank order
  always_comb begin
    candidate_free = 1'b0;
    free_bank = '0;
    alternative_free = 1'b0;
    free_alternative = '0;
    for (int bank = SPARE_BANKS - 1; bank >= 0; bank--) begin
      if (!words[bank][31]) begin
        candidate_free = 1'b1;
        free_bank = 2'(bank);
      end
      if (!probe_valid[bank] && (occupant != 2'(bank))) begin
        alternative_free = 1'b1;
        free_alternative = 2'(bank);
      end
    end
  end

  // Drive raw table accesses
  assign op_state = (state == STATE_PROBE) || (state == STATE_RELOCATE) || (state == STATE_CLEAR) || (state == STATE_INSTALL);
  assign table_op_request = op_state && !op_busy && !op_complete;
  assign dead_request = (state == STATE_LOOKUP) && !lookup_busy;
  assign dead_slot = slot;

  always_comb begin
    op_enable = '0;
    op_write = 1'b1;
    op_data = '0;
    for (int bank = 0; bank < SPARE_BANKS; bank++) begin
      op_rows[8*bank +: 8] = place_row;
    end
    case (state)
      STATE_PROBE: begin
        op_write = 1'b0;
        for (int bank = 0; bank < SPARE_BANKS; bank++) begin
          op_enable[bank] = (occupant != 2'(bank));
          op_rows[8*bank +: 8] = alternative_row[bank];
        end
      end
      // Decode the bank by compare, not by a variable part-select. Yosys writes
      // that select out with a negative offset, which Verilator simulates as offset zero.
      STATE_RELOCATE: begin
        op_data = words[occupant];
        for (int bank = 0; bank < SPARE_BANKS; bank++) begin
          if (alternative_bank == 2'(bank)) begin
            op_enable[bank] = 1'b1;
            op_rows[8*bank +: 8] = alternative_row[bank];
          end
        end
      end
      STATE_CLEAR: begin
        op_enable[place_bank] = 1'b1;
      end
      STATE_INSTALL: begin
        op_enable[place_bank] = 1'b1;
        op_data = table_entry(slot[SLOT_ADDR_BITS-1:8], spare);
      end
      default: begin
        op_enable = '0;
      end
    endcase
  end

  // Capture lookup words and probe bits
  always_ff @(posedge clk) begin
    if (advance && s6_valid && (s6_kind == ITEM_DEAD)) begin
      for (int bank = 0; bank < SPARE_BANKS; bank++) begin
        words[bank] <= table_words[32*bank +: 32];
      end
    end
    if (advance && s6_valid && (s6_kind == ITEM_TABLE_OP)) begin
      for (int bank = 0; bank < SPARE_BANKS; bank++) begin
        probe_valid[bank] <= table_words[32*bank + 31];
      end
    end
  end

  // Register pool and log answers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_grant_in <= 1'b0;
      spare_empty_in <= 1'b0;
      ret_credit_in <= 1'b0;
    end else begin
      spare_grant_in <= spare_grant;
      spare_empty_in <= spare_empty;
      ret_credit_in <= ret_credit;
    end
  end

  always_ff @(posedge clk) begin
    spare_id_in <= spare_id;
  end

  // Hold the spare request
  assign enter_spare = (state == STATE_CLEAR) && op_complete;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_req <= 1'b0;
    end else if (spare_grant || spare_empty) begin
      spare_req <= 1'b0;
    end else if (enter_spare || ((state == STATE_LOOKUP) && decision && !s7_spare && !match_retire && !match_move && candidate_free)) begin
      spare_req <= 1'b1;
    end
  end

  // Walk one report to its record. A parity event takes any free record slot.
  assign send_record = (state == STATE_RECORD) && (ret_credits != 2'd0);
  assign send_parity = parity_pending && !send_record && (ret_credits != 2'd0);
  assign dead_pop = (start_report && (head_spare_dead || head_unmapped))
                    || ((state == STATE_LOOKUP) && decision && (s7_spare || match_retire || !match_move));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      parity_pending <= 1'b0;
      lookup_busy <= 1'b0;
      op_busy <= 1'b0;
      op_complete <= 1'b0;
      has_entry <= 1'b0;
      occupant <= '0;
      ret_credits <= '0;
      ret_valid <= 1'b0;
      ret_record <= '0;
    end else begin
      if (dead_grant) begin
        lookup_busy <= 1'b1;
      end else if (decision) begin
        lookup_busy <= 1'b0;
      end
      if (table_op_grant) begin
        op_busy <= 1'b1;
      end else if (advance && s6_valid && (s6_kind == ITEM_TABLE_OP)) begin
        op_busy <= 1'b0;
      end
      op_complete <= op_busy && advance && s6_valid && (s6_kind == ITEM_TABLE_OP);
      ret_credits <= ret_credits + 2'(ret_credit_in) - 2'(send_record || send_parity);
      ret_valid <= send_record || send_parity;
      if (send_record) begin
        ret_record <= {2'b00, outcome, record_value};
      end else if (send_parity) begin
        ret_record <= {2'b00, OUTCOME_PARITY, 27'd0};
      end
      if (advance && s7_valid && s7_parity_error) begin
        parity_pending <= 1'b1;
      end else if (send_parity) begin
        parity_pending <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          has_entry <= 1'b0;
          if (start_report && head_spare_dead) begin
            outcome <= OUTCOME_SPARE_DEAD;
            record_value <= SLOT_ADDR_BITS'(dead_head_address[SPARE_ID_BITS-1:0]);
            state <= STATE_RECORD;
          end else if (start_report && head_unmapped) begin
            outcome <= OUTCOME_DROPPED;
            record_value <= dead_head_address[SLOT_ADDR_BITS-1:0];
            state <= STATE_RECORD;
          end else if (start_report) begin
            slot <= head_slot;
            state <= STATE_LOOKUP;
          end
        end

        // Drop a retired slot, wait behind a move, or reserve a place
        STATE_LOOKUP: begin
          if (decision) begin
            if (s7_spare || match_retire) begin
              outcome <= OUTCOME_DROPPED;
              record_value <= slot;
              state <= STATE_RECORD;
            end else if (match_move) begin
              wait_entry <= match_move_entry;
              state <= STATE_WAIT;
            end else if (candidate_free) begin
              place_bank <= free_bank;
              place_row <= candidate_row[free_bank];
              state <= STATE_SPARE;
            end else begin
              occupant <= '0;
              state <= STATE_PROBE;
            end
          end
        end

        STATE_WAIT: begin
          if (!live[wait_entry]) begin
            state <= STATE_LOOKUP;
          end
        end

        // Look for a free place of each occupant in turn
        STATE_PROBE: begin
          if (op_complete) begin
            if (alternative_free) begin
              alternative_bank <= free_alternative;
              state <= STATE_RELOCATE;
            end else if (occupant == 2'(SPARE_BANKS - 1)) begin
              outcome <= OUTCOME_REFUSED;
              record_value <= slot;
              state <= STATE_RECORD;
            end else begin
              occupant <= occupant + 1'b1;
            end
          end
        end

        // Write the occupant's new place before clearing its old one
        STATE_RELOCATE: begin
          if (op_complete) begin
            place_bank <= occupant;
            place_row <= candidate_row[occupant];
            state <= STATE_CLEAR;
          end
        end

        STATE_CLEAR: begin
          if (op_complete) begin
            state <= STATE_SPARE;
          end
        end

        STATE_SPARE: begin
          if (spare_grant_in) begin
            spare <= spare_id_in;
            state <= STATE_ALLOCATE;
          end else if (spare_empty_in) begin
            outcome <= OUTCOME_POOL_EMPTY;
            record_value <= slot;
            state <= STATE_RECORD;
          end
        end

        STATE_ALLOCATE: begin
          if (alloc_grant) begin
            entry <= alloc_index;
            has_entry <= 1'b1;
            state <= STATE_COPY;
          end
        end

        STATE_COPY: begin
          if (commit_valid && commit_retire && (commit_index == entry)) begin
            state <= STATE_INSTALL;
          end
        end

        STATE_INSTALL: begin
          if (op_complete) begin
            outcome <= OUTCOME_RETIRED;
            record_value <= slot;
            state <= STATE_RECORD;
          end
        end

        STATE_RECORD: begin
          if (send_record && has_entry) begin
            state <= STATE_RELEASE;
          end else if (send_record) begin
            state <= STATE_IDLE;
          end
        end

        STATE_RELEASE: begin
          if (!live[entry]) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Request the copy and block the slot
  assign alloc_request = (state == STATE_ALLOCATE);
  assign alloc_source = slot;
  assign alloc_spare = spare;
  assign block_valid = (state != STATE_IDLE) && (state != STATE_RECORD || has_entry) && (state != STATE_RELEASE || has_entry);
  assign block_slot = slot;
  assign retire_busy = (state != STATE_IDLE) || parity_pending;

endmodule
