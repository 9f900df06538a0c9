// Union-find decoder for one stabilizer type over sliding windows of 22 rounds.
module uf_engine #(
  parameter int Z_TYPE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         read_enable,
  output logic [5:0]   read_address,
  input  logic [59:0]  read_data,
  input  logic [15:0]  rounds_written,
  output logic [15:0]  window_base,
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [3:0]   commit_window,
  output logic [120:0] commit_mask
);

  localparam logic [10:0] NONE = 11'd2047;    // list end and boundary node
  localparam logic [7:0]  LAST_EDGE_WORD = 8'd254;

  typedef struct packed {
    logic [2:0]  degree;
    logic        defect;
    logic        parity;
    logic [10:0] member;
    logic [10:0] active;
    logic        is_root;
    logic [10:0] link;
  } entry_t;

  typedef enum logic [4:0] {
    IDLE,
    LOAD_READ,
    LOAD_CAPTURE,
    LOAD_WRITE,
    PASS_START,
    VISIT_READ,
    VISIT_WAIT,
    VISIT_DECIDE,
    ROOT_WAIT,
    ROOT_DECIDE,
    GROW_WAIT,
    MERGE_SCAN,
    FIND_READ,
    FIND_WAIT,
    FIND_DECIDE,
    FIND_ROOT_WAIT,
    MERGE_DECIDE,
    WALK_READ,
    WALK_WAIT,
    WALK_WRITE,
    WINNER_WRITE,
    DEGREE_READ,
    DEGREE_WAIT,
    DEGREE_WRITE,
    WRITE_BACK,
    PEEL_FETCH,
    PEEL_WAIT,
    PEEL_STRIP,
    FAR_READ,
    FAR_WAIT,
    FAR_WRITE,
    COMMIT
  } state_t;

  // REGISTERS
  state_t          state;
  logic            peeling;
  logic            stripped;
  logic [4:0]      load_round;
  logic [5:0]      load_stabilizer;
  logic [59:0]     load_defects;
  logic            clearing;
  logic [7:0]      clear_address;
  logic [10:0]     head;
  logic [10:0]     odd_count;
  entry_t          node_entry;       // visited node, read at the start of its visit
  logic [10:0]     next_node;        // successor of the visit in the active list
  entry_t          find_entry;
  entry_t          entry_a;          // root of the visited node
  entry_t          entry_b;          // root of the far end
  logic [10:0]     root_a;
  logic [10:0]     root_b;
  logic            find_far;
  logic            far_inactive;
  logic            winner_is_a;
  logic            winner_boundary;
  logic [10:0]     member;
  entry_t          walk_entry;
  logic            degree_far;
  logic [2:0]      merge_slot;
  logic [5:0]      full_slots;
  logic [3:0][63:0] edge_words;
  logic [2:0]      fetch_count;
  logic            capture_valid;
  logic [1:0]      capture_index;
  logic [3:0]      word_dirty;
  logic            window_ready;     // enough rounds for the next window, seen in IDLE
  logic [10:0]     merge_far;
  logic            merge_boundary;
  logic [1:0]      peel_word;
  logic [3:0]      peel_nibble;
  logic [10:0]     peel_far;
  logic            peel_commit;
  logic            peel_time;
  logic [7:0]      peel_qubit_high;  // one-hot qubit[6:4]
  logic [15:0]     peel_qubit_low;   // one-hot qubit[3:0]
  logic            odd_none;         // odd_count is zero, a cycle late
  logic            fetch_ready;      // fetch_done a cycle late
  logic [5:0]      slot_grows;       // present and not yet full
  logic [5:0][1:0] slot_growth;      // growth after this visit
  logic [5:0]      slot_forest;
  logic            peel_defect;
  logic [120:0]    mask;
  logic [59:0]     carry;
  logic [15:0]     base;
  logic [3:0]      window_count;

  // SRAM PORTS
  logic        root_enable;
  logic        root_write;
  logic [10:0] root_address;
  entry_t      root_write_data;
  logic [38:0] root_read_data;
  entry_t      root_q;
  logic        edge_enable;
  logic        edge_write;
  logic [7:0]  edge_address;
  logic [63:0] edge_write_data;
  logic [63:0] edge_read_data;

  assign root_q = root_read_data;

  sram_2048x39 u_root_store (
    .clk          (clk),
    .chip_enable  (root_enable),
    .write_enable (root_write),
    .address      (root_address),
    .write_data   (root_write_data),
    .read_data    (root_read_data)
  );

  sram_256x64 u_edge_store (
    .clk          (clk),
    .chip_enable  (edge_enable),
    .write_enable (edge_write),
    .address      (edge_address),
    .write_data   (edge_write_data),
    .read_data    (edge_read_data)
  );

  // GRAPH OF THE VISITED NODE
  // The decode is registered, so its outputs are valid from the second cycle of a
  // visit. graph_node is a copy of visit_node that drives the decode alone.
  logic [10:0]      visit_node;
  logic [10:0]      graph_node;
  logic [3:0][7:0]  graph_word_address;
  logic [3:0]       graph_word_needed;
  logic [5:0]       graph_slot_present;
  logic [5:0][1:0]  graph_slot_word;
  logic [5:0][3:0]  graph_slot_nibble;
  logic [5:0][10:0] graph_slot_far;
  logic [5:0]       graph_slot_commit;
  logic [3:0][6:0]  graph_corner_qubit;
  logic [3:0][7:0]  word_address;
  logic [3:0]       word_needed;
  logic [5:0]       slot_present;
  logic [5:0][1:0]  slot_word;
  logic [5:0][3:0]  slot_nibble;
  logic [5:0][10:0] slot_far;
  logic [5:0]       slot_commit;
  logic [3:0][6:0]  corner_qubit;

  uf_graph #(.Z_TYPE(Z_TYPE)) u_graph (
    .node         (graph_node),
    .word_address (graph_word_address),
    .word_needed  (graph_word_needed),
    .slot_present (graph_slot_present),
    .slot_word    (graph_slot_word),
    .slot_nibble  (graph_slot_nibble),
    .slot_far     (graph_slot_far),
    .slot_commit  (graph_slot_commit),
    .corner_qubit (graph_corner_qubit)
  );

  // WINDOW START
  logic [15:0] rounds_ahead;
  logic        start;

  assign rounds_ahead = rounds_written - base;
  assign start = (state == IDLE) && window_ready;

  // EDGE FETCH
  logic       fetch_issue;
  logic [1:0] fetch_index;
  logic       fetch_done;

  logic fetch_start;

  assign fetch_start = (state == VISIT_DECIDE) || (state == PEEL_FETCH);
  assign fetch_index = fetch_start ? 2'd0 : fetch_count[1:0];
  assign fetch_issue = fetch_start || !fetch_count[2];
  assign fetch_done = fetch_count[2] && !capture_valid;

  // GROWTH OF THE VISITED NODE
  logic [3:0][63:0] grown_words;
  logic [5:0]       grown_full;
  logic [3:0]       grown_nibble;
  logic [3:0]       grown_dirty;
  logic [5:0]       grows_taken;
  logic [5:0][1:0]  growth_taken;
  logic [5:0]       forest_taken;

  // The nibbles are taken out of the fetched words a cycle before they grow.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      grown_nibble = edge_words[slot_word[i]][slot_nibble[i] * 4 +: 4];
      grows_taken[i] = slot_present[i] && (grown_nibble[1:0] != 2'd2);
      growth_taken[i] = grown_nibble[1:0] + 2'd1;
      forest_taken[i] = slot_present[i] && grown_nibble[2];
    end
  end

  always_comb begin
    grown_words = edge_words;
    grown_full = '0;
    grown_dirty = '0;
    for (int i = 0; i < 6; i++) begin
      grown_full[i] = slot_grows[i] && (slot_growth[i] == 2'd2);

      // Constant indexes on the write side, because some readers mishandle a variable part-select on the left of a blocking assignment.
      for (int word = 0; word < 4; word++) begin
        if (slot_grows[i] && (slot_word[i] == 2'(word))) begin
          grown_dirty[word] = 1'b1;
        end
        for (int nibble = 0; nibble < 16; nibble++) begin
          if (slot_grows[i] && (slot_word[i] == 2'(word)) && (slot_nibble[i] == 4'(nibble))) begin
            grown_words[word][nibble * 4 +: 2] = slot_growth[i];
          end
        end
      end
    end
  end

  // DIRTY WORD WRITE-BACK
  logic [1:0] dirty_index;
  logic       dirty_last;

  always_comb begin
    dirty_index = '0;
    for (int i = 3; i >= 0; i--) begin
      if (word_dirty[i]) begin
        dirty_index = 2'(i);
      end
    end
  end

  assign dirty_last = (word_dirty & ~(4'd1 << dirty_index)) == 4'd0;

  // SLOT SELECTION
  logic [2:0]  first_full;
  logic [2:0]  first_forest;
  logic [63:0] peeled_word;

  always_comb begin
    first_full = '0;
    for (int i = 5; i >= 0; i--) begin
      if (full_slots[i]) begin
        first_full = 3'(i);
      end
    end
  end

  always_comb begin
    first_forest = '0;
    for (int i = 5; i >= 0; i--) begin
      if (slot_forest[i]) begin
        first_forest = 3'(i);
      end
    end
  end

  assign peeled_word = edge_words[peel_word] & ~(64'd4 << {peel_nibble, 2'd0});

  // MERGE DECISION
  logic        same_root;
  logic        boundary_merge;
  logic        a_wins;
  entry_t      winner_entry;
  entry_t      loser_entry;
  logic [10:0] winner;
  logic [10:0] loser;

  assign same_root = root_a == root_b;
  assign boundary_merge = (root_a == NONE) || (root_b == NONE);
  assign a_wins = (root_a == NONE) || ((root_b != NONE) && (entry_a.link >= entry_b.link));
  assign winner_entry = winner_is_a ? entry_a : entry_b;
  assign loser_entry = winner_is_a ? entry_b : entry_a;
  assign winner = winner_is_a ? root_a : root_b;
  assign loser = winner_is_a ? root_b : root_a;

  // VISIT ADVANCE
  logic   advance;
  state_t advance_state;
  logic   pass_end;

  logic   quick_advance;
  logic   chain_peel;

  assign pass_end = next_node == NONE;
  assign quick_advance = advance && (advance_state == VISIT_READ) && ((state == VISIT_DECIDE) || (state == ROOT_DECIDE) || (state == MERGE_SCAN) || (state == WRITE_BACK));
  assign chain_peel = (state == FAR_WRITE) && (walk_entry.degree == 3'd2);

  always_comb begin
    if (!peeling && odd_none) begin
      advance_state = PASS_START;
    end else if (!pass_end) begin
      advance_state = VISIT_READ;
    end else if (!peeling || stripped || (state == PEEL_STRIP)) begin
      advance_state = PASS_START;
    end else begin
      advance_state = COMMIT;
    end
  end

  // SEQUENCER
  state_t state_next;

  always_comb begin
    state_next = state;
    advance = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = LOAD_READ;
        end
      end
      LOAD_READ: begin
        state_next = LOAD_CAPTURE;
      end
      LOAD_CAPTURE: begin
        state_next = LOAD_WRITE;
      end
      LOAD_WRITE: begin
        if (load_stabilizer == 6'd59) begin
          state_next = (load_round == 5'd21) ? PASS_START : LOAD_READ;
        end
      end
      PASS_START: begin
        state_next = (head == NONE) ? COMMIT : VISIT_READ;
      end
      VISIT_READ: begin
        state_next = VISIT_WAIT;
      end
      VISIT_WAIT: begin
        state_next = VISIT_DECIDE;
      end
      VISIT_DECIDE: begin
        if (peeling) begin
          if (node_entry.degree == 3'd1) begin
            state_next = PEEL_WAIT;
          end else begin
            advance = 1'b1;
          end
        end else if (node_entry.is_root) begin
          if (node_entry.parity) begin
            state_next = GROW_WAIT;
          end else begin
            advance = 1'b1;
          end
        end else if (node_entry.link == NONE) begin
          advance = 1'b1;
        end else begin
          state_next = ROOT_WAIT;
        end
      end
      ROOT_WAIT: begin
        state_next = ROOT_DECIDE;
      end
      ROOT_DECIDE: begin
        if (entry_a.parity) begin
          state_next = GROW_WAIT;
        end else begin
          advance = 1'b1;
        end
      end
      GROW_WAIT: begin
        if (fetch_ready) begin
          state_next = MERGE_SCAN;
        end
      end
      MERGE_SCAN: begin
        if (full_slots != 6'd0) begin
          state_next = FIND_READ;
        end else if (word_dirty != 4'd0) begin
          state_next = WRITE_BACK;
        end else begin
          advance = 1'b1;
        end
      end
      FIND_READ: begin
        if (find_far && merge_boundary) begin
          state_next = MERGE_DECIDE;
        end else begin
          state_next = FIND_WAIT;
        end
      end
      FIND_WAIT: begin
        state_next = FIND_DECIDE;
      end
      FIND_DECIDE: begin
        if (!find_entry.is_root && (find_entry.link != NONE)) begin
          state_next = FIND_ROOT_WAIT;
        end else begin
          state_next = find_far ? MERGE_DECIDE : FIND_READ;
        end
      end
      FIND_ROOT_WAIT: begin
        state_next = find_far ? MERGE_DECIDE : FIND_READ;
      end
      MERGE_DECIDE: begin
        state_next = same_root ? MERGE_SCAN : WALK_READ;
      end
      WALK_READ: begin
        state_next = WALK_WAIT;
      end
      WALK_WAIT: begin
        state_next = WALK_WRITE;
      end
      WALK_WRITE: begin
        if (walk_entry.member != loser) begin
          state_next = WALK_READ;
        end else begin
          state_next = winner_boundary ? DEGREE_READ : WINNER_WRITE;
        end
      end
      WINNER_WRITE: begin
        state_next = DEGREE_READ;
      end
      DEGREE_READ: begin
        state_next = DEGREE_WAIT;
      end
      DEGREE_WAIT: begin
        state_next = DEGREE_WRITE;
      end
      DEGREE_WRITE: begin
        state_next = (!degree_far && !merge_boundary) ? DEGREE_READ : MERGE_SCAN;
      end
      WRITE_BACK: begin
        advance = dirty_last;
      end
      PEEL_WAIT: begin
        if (fetch_ready) begin
          state_next = PEEL_STRIP;
        end
      end
      PEEL_STRIP: begin
        if (peel_far == NONE) begin
          advance = 1'b1;
        end else begin
          state_next = FAR_READ;
        end
      end
      FAR_READ: begin
        state_next = FAR_WAIT;
      end
      FAR_WAIT: begin
        state_next = FAR_WRITE;
      end
      FAR_WRITE: begin
        if (chain_peel) begin
          state_next = PEEL_FETCH;
        end else begin
          advance = 1'b1;
        end
      end
      PEEL_FETCH: begin
        state_next = PEEL_WAIT;
      end
      COMMIT: begin
        if (commit_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (advance) begin
      state_next = quick_advance ? VISIT_WAIT : advance_state;
    end
  end

  // ROOT STORE ACCESS
  entry_t load_entry;

  always_comb begin
    load_entry = '0;
    load_entry.link = 11'd1;
    load_entry.is_root = 1'b1;
    load_entry.active = head;
    load_entry.member = {load_round, load_stabilizer};
    load_entry.parity = load_defects[0];
    load_entry.defect = load_defects[0];
  end

  always_comb begin
    root_enable = 1'b0;
    root_write = 1'b0;
    root_address = visit_node;
    root_write_data = walk_entry;
    case (state)
      LOAD_WRITE: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_address = {load_round, load_stabilizer};
        root_write_data = load_entry;
      end
      VISIT_READ: begin
        root_enable = 1'b1;
        root_address = visit_node;
      end
      VISIT_DECIDE: begin
        root_enable = quick_advance || (!peeling && !node_entry.is_root && (node_entry.link != NONE));
        root_address = quick_advance ? next_node : node_entry.link;
      end
      ROOT_DECIDE, MERGE_SCAN, WRITE_BACK: begin
        root_enable = quick_advance;
        root_address = next_node;
      end
      FIND_READ: begin
        root_enable = !(find_far && merge_boundary);
        root_address = find_far ? merge_far : visit_node;
      end
      FIND_DECIDE: begin
        root_enable = !find_entry.is_root && (find_entry.link != NONE);
        root_address = find_entry.link;
      end
      WALK_READ: begin
        root_enable = 1'b1;
        root_address = member;
      end
      WALK_WRITE: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_address = member;
        root_write_data.link = winner;
        if (member == loser) begin
          root_write_data.is_root = 1'b0;
          root_write_data.parity = 1'b0;
          if (!winner_boundary) begin
            root_write_data.member = winner_entry.member;
          end
        end
      end
      WINNER_WRITE: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_address = winner;
        root_write_data = winner_entry;
        root_write_data.link = winner_entry.link + loser_entry.link;
        root_write_data.parity = winner_entry.parity ^ loser_entry.parity;
        root_write_data.member = loser_entry.member;
      end
      DEGREE_READ: begin
        root_enable = 1'b1;
        root_address = degree_far ? merge_far : visit_node;
      end
      DEGREE_WRITE: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_address = degree_far ? merge_far : visit_node;
        root_write_data.degree = walk_entry.degree + 3'd1;
        if (degree_far && far_inactive) begin
          root_write_data.active = head;
        end
      end
      PEEL_STRIP: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_write_data = node_entry;
        root_write_data.degree = 3'd0;
        root_write_data.defect = 1'b0;
      end
      FAR_READ: begin
        root_enable = 1'b1;
        root_address = peel_far;
      end
      FAR_WRITE: begin
        root_enable = 1'b1;
        root_write = 1'b1;
        root_address = peel_far;
        root_write_data.degree = walk_entry.degree - 3'd1;
        root_write_data.defect = walk_entry.defect ^ peel_defect;
      end
      default: begin
      end
    endcase
  end

  // EDGE STORE ACCESS
  always_comb begin
    edge_enable = 1'b0;
    edge_write = 1'b0;
    edge_address = word_address[fetch_index];
    edge_write_data = '0;
    if (clearing) begin
      edge_enable = 1'b1;
      edge_write = 1'b1;
      edge_address = clear_address;
    end else if (state == WRITE_BACK) begin
      edge_enable = 1'b1;
      edge_write = 1'b1;
      edge_address = word_address[dirty_index];
      edge_write_data = edge_words[dirty_index];
    end else if (state == PEEL_STRIP) begin
      edge_enable = 1'b1;
      edge_write = 1'b1;
      edge_address = word_address[peel_word];
      edge_write_data = peeled_word;
    end else if (fetch_issue) begin
      edge_enable = word_needed[fetch_index];
    end
  end

  // CLOCK GATES
  logic core_enable;
  logic core_clk;
  logic result_enable;
  logic result_clk;

  assign core_enable = (state != IDLE) || (rounds_ahead >= 16'd22);
  assign result_enable = start || ((state == LOAD_CAPTURE) && (load_round == 5'd0)) || (state == PEEL_STRIP) || ((state == COMMIT) && commit_ready);

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (core_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result_clk)
  );

  // CONTROL AND DATAPATH
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= IDLE;
      peeling <= 1'b0;
      stripped <= 1'b0;
      load_round <= '0;
      load_stabilizer <= '0;
      load_defects <= '0;
      clearing <= 1'b0;
      clear_address <= '0;
      head <= NONE;
      visit_node <= '0;
      graph_node <= '0;
      odd_count <= '0;
      node_entry <= '0;
      next_node <= NONE;
      find_entry <= '0;
      entry_a <= '0;
      entry_b <= '0;
      root_a <= '0;
      root_b <= '0;
      find_far <= 1'b0;
      far_inactive <= 1'b0;
      winner_is_a <= 1'b0;
      winner_boundary <= 1'b0;
      member <= '0;
      walk_entry <= '0;
      degree_far <= 1'b0;
      merge_slot <= '0;
      full_slots <= '0;
      edge_words <= '0;
      fetch_count <= 3'd4;
      capture_valid <= 1'b0;
      capture_index <= '0;
      word_dirty <= '0;
      window_ready <= 1'b0;
      read_enable <= 1'b0;
      read_address <= '0;
      merge_far <= '0;
      merge_boundary <= 1'b0;
      peel_word <= '0;
      peel_nibble <= '0;
      peel_far <= '0;
      peel_commit <= 1'b0;
      peel_time <= 1'b0;
      peel_qubit_high <= '0;
      peel_qubit_low <= '0;
      odd_none <= 1'b1;
      fetch_ready <= 1'b0;
      slot_grows <= '0;
      slot_growth <= '0;
      slot_forest <= '0;
      peel_defect <= 1'b0;
      word_address <= '0;
      word_needed <= '0;
      slot_present <= '0;
      slot_word <= '0;
      slot_nibble <= '0;
      slot_far <= '0;
      slot_commit <= '0;
      corner_qubit <= '0;
    end else begin
      state <= state_next;
      window_ready <= (state == IDLE) && (rounds_ahead >= 16'd22);
      odd_none <= odd_count == 11'd0;
      fetch_ready <= fetch_done && !fetch_start;

      // hand-off read, issued from registers for LOAD_READ
      read_enable <= start || ((state == LOAD_WRITE) && (load_stabilizer == 6'd59) && (load_round != 5'd21));
      if (start) begin
        read_address <= base[5:0];
      end else if ((state == LOAD_WRITE) && (load_stabilizer == 6'd59)) begin
        read_address <= read_address + 6'd1;
      end

      // graph decode
      word_address <= graph_word_address;
      word_needed <= graph_word_needed;
      slot_present <= graph_slot_present;
      slot_word <= graph_slot_word;
      slot_nibble <= graph_slot_nibble;
      slot_far <= graph_slot_far;
      slot_commit <= graph_slot_commit;
      corner_qubit <= graph_corner_qubit;

      // edge fetch and capture
      capture_valid <= fetch_issue;
      capture_index <= fetch_index;
      if (fetch_issue) begin
        fetch_count <= {1'b0, fetch_index} + 3'd1;
      end
      if (capture_valid) begin
        edge_words[capture_index] <= edge_read_data;
      end

      // edge clear during the load
      if (start) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == LAST_EDGE_WORD) begin
          clearing <= 1'b0;
        end
      end

      if (advance) begin
        visit_node <= next_node;
        graph_node <= next_node;
        if (!peeling && odd_none) begin
          peeling <= 1'b1;
          stripped <= 1'b0;
        end else if (pass_end && peeling) begin
          stripped <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            head <= NONE;
            odd_count <= '0;
            load_round <= '0;
            peeling <= 1'b0;
            stripped <= 1'b0;
          end
        end
        LOAD_CAPTURE: begin
          load_defects <= (load_round == 5'd0) ? (read_data ^ carry) : read_data;
          load_stabilizer <= '0;
        end
        LOAD_WRITE: begin
          load_defects <= load_defects >> 1;
          load_stabilizer <= load_stabilizer + 6'd1;
          if (load_defects[0]) begin
            head <= {load_round, load_stabilizer};
            odd_count <= odd_count + 11'd1;
          end
          if (load_stabilizer == 6'd59) begin
            load_round <= load_round + 5'd1;
          end
        end
        PASS_START: begin
          visit_node <= head;
          graph_node <= head;
        end
        VISIT_WAIT: begin
          node_entry <= root_q;
          next_node <= root_q.active;
          root_a <= visit_node;
        end
        VISIT_DECIDE: begin
          entry_a <= node_entry;
        end
        ROOT_WAIT: begin
          entry_a <= root_q;
        end
        GROW_WAIT: begin
          slot_grows <= grows_taken;
          slot_growth <= growth_taken;
          if (fetch_ready) begin
            edge_words <= grown_words;
            full_slots <= grown_full;
            word_dirty <= grown_dirty;
          end
        end
        MERGE_SCAN: begin
          merge_slot <= first_full;
          merge_far <= slot_far[first_full];
          merge_boundary <= slot_far[first_full] == NONE;
          full_slots[first_full] <= 1'b0;
          find_far <= 1'b0;
        end
        FIND_READ: begin
          if (find_far && merge_boundary) begin
            root_b <= NONE;
            far_inactive <= 1'b0;
          end
        end
        FIND_WAIT: begin
          find_entry <= root_q;
        end
        FIND_DECIDE: begin
          if (find_far) begin
            far_inactive <= find_entry.is_root && (find_entry.link == 11'd1) && !find_entry.defect;
            root_b <= find_entry.is_root ? merge_far : find_entry.link;
            entry_b <= find_entry;
          end else begin
            root_a <= find_entry.is_root ? visit_node : find_entry.link;
            entry_a <= find_entry;
          end
          if (find_entry.is_root || (find_entry.link == NONE)) begin
            find_far <= 1'b1;
          end
        end
        FIND_ROOT_WAIT: begin
          find_far <= 1'b1;
          if (find_far) begin
            entry_b <= root_q;
          end else begin
            entry_a <= root_q;
          end
        end
        MERGE_DECIDE: begin
          if (!same_root) begin
            edge_words[slot_word[merge_slot]][slot_nibble[merge_slot] * 4 + 2] <= 1'b1;
            winner_is_a <= a_wins;
            winner_boundary <= boundary_merge;
            member <= a_wins ? root_b : root_a;
            degree_far <= 1'b0;
          end
        end
        WALK_WAIT: begin
          walk_entry <= root_q;
        end
        WALK_WRITE: begin
          member <= walk_entry.member;
        end
        DEGREE_READ: begin
          if (!degree_far && winner_boundary) begin
            odd_count <= odd_count - {10'd0, loser_entry.parity};
          end else if (!degree_far && entry_a.parity && entry_b.parity) begin
            odd_count <= odd_count - 11'd2;
          end
        end
        DEGREE_WAIT: begin
          walk_entry <= root_q;
        end
        DEGREE_WRITE: begin
          degree_far <= 1'b1;
          if (degree_far && far_inactive) begin
            head <= merge_far;
          end
        end
        WRITE_BACK: begin
          word_dirty[dirty_index] <= 1'b0;
        end
        PEEL_WAIT: begin
          slot_forest <= forest_taken;
          peel_word <= slot_word[first_forest];
          peel_nibble <= slot_nibble[first_forest];
          peel_far <= slot_far[first_forest];
          peel_commit <= slot_commit[first_forest];
          peel_time <= first_forest[2];
          peel_qubit_high <= 8'd1 << corner_qubit[first_forest[1:0]][6:4];
          peel_qubit_low <= 16'd1 << corner_qubit[first_forest[1:0]][3:0];
        end
        PEEL_STRIP: begin
          edge_words[peel_word] <= peeled_word;
          if (!advance || !pass_end) begin
            stripped <= 1'b1;
          end
          peel_defect <= node_entry.defect;
          if (peel_far != NONE) begin
            visit_node <= peel_far;
            graph_node <= peel_far;
          end
        end
        FAR_WAIT: begin
          walk_entry <= root_q;
        end
        FAR_WRITE: begin
          if (chain_peel) begin
            node_entry <= walk_entry;
            node_entry.degree <= walk_entry.degree - 3'd1;
            node_entry.defect <= walk_entry.defect ^ peel_defect;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // WINDOW, MASK AND CARRY
  always_ff @(posedge result_clk) begin
    if (reset) begin
      mask <= '0;
      carry <= '0;
      base <= '0;
      window_count <= '0;
    end else begin
      if (start) begin
        mask <= '0;
      end
      if ((state == LOAD_CAPTURE) && (load_round == 5'd0)) begin
        carry <= '0;
      end
      if ((state == PEEL_STRIP) && node_entry.defect && peel_commit) begin
        if (peel_time) begin
          carry[visit_node[5:0]] <= !carry[visit_node[5:0]];
        end else begin
          for (int q = 0; q < 121; q++) begin
            if (peel_qubit_high[q / 16] && peel_qubit_low[q % 16]) begin
              mask[q] <= !mask[q];
            end
          end
        end
      end
      if ((state == COMMIT) && commit_ready) begin
        base <= base + 16'd11;
        window_count <= window_count + 4'd1;
      end
    end
  end

  assign window_base = base;
  assign commit_valid = state == COMMIT;
  assign commit_window = window_count;
  assign commit_mask = mask;

endmodule
