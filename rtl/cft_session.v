// Session table lookup, decision, writes and age sweep.
module cft_session (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         phase,
  input  wire         init_busy,
  input  wire [7:0]   init_row,
  input  wire [8:0]   tick_now,
  input  wire [7:0]   cfg_timeout,

  // Header in S4
  input  wire         x_valid,
  input  wire [3:0]   x_code,
  input  wire [8:0]   cid_set,
  input  wire [26:0]  cid_tag,

  // Tuple index and backend map in S6
  input  wire [3:0]   tuple_known,      // session way w is bound to a matching tuple way
  input  wire [3:0]   tuple_free,
  input  wire [8:0]   tuple_set,
  input  wire         map_valid,
  input  wire [2:0]   map_port,
  input  wire [9:0]   map_backend,

  output wire         lookup,
  output reg          lookup_s5,
  output reg          lookup_s6,
  output reg  [8:0]   lookup_set,

  // Tuple writes decided in S6
  output wire         drop_en,
  output wire [8:0]   drop_set,
  output wire [1:0]   drop_way,
  output wire         insert_en,
  output wire [1:0]   insert_way,

  // Session written and verdict result, held from E7
  output reg  [8:0]   write_set,
  output reg  [1:0]   write_way,
  output reg  [3:0]   result_code,
  output reg          result_unplaced,
  output wire [1:0]   result_state,
  output wire [2:0]   result_port,
  output wire [9:0]   result_backend,
  output wire         result_bound,

  output wire [2:0]   expired_count
);

  localparam [3:0] CODE_HIT        = 4'd0;
  localparam [3:0] CODE_NEW        = 4'd1;
  localparam [3:0] CODE_MIGRATED   = 4'd2;
  localparam [3:0] CODE_NEW_EVICT  = 4'd3;
  localparam [3:0] CODE_NO_BACKEND = 4'd14;

  // Entry: valid 63, state 62:61, tag 60:34, port 33:31, backend 30:21,
  // bound 20, binding 19:9 (tuple set 19:11, way 10:9), stamp 8:0.

  function [3:0] lowest;
    input [3:0] bits;
    begin
      lowest = bits & (~bits + 4'd1);
    end
  endfunction

  // Way number of a one-hot vector, from its upper three bits.
  function [1:0] encode;
    input [3:1] onehot;
    begin
      encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // Lowest set bit of a vector, from its lower three bits.
  function [1:0] first_way;
    input [2:0] bits;
    begin
      first_way = {~bits[0] & ~bits[1], ~bits[0] & (bits[1] | ~bits[2])};
    end
  endfunction

  // The live window is [low, now], and it wraps past zero when now < TIMEOUT.
  function live_stamp;
    input [8:0] stamp;
    input [8:0] low;
    input [8:0] now;
    input       wraps;
    reg         above;
    reg         below;
    begin
      above = stamp >= low;
      below = stamp <= now;
      live_stamp = (above & below) | (wraps & (above | below));
    end
  endfunction

  // MACROS
  wire [7:0]   ram_ce;
  wire [7:0]   ram_we;
  wire [15:0]  ram_addr;                // one row per bank
  wire [511:0] ram_wdata;               // way w of bank b at 64 * (4b + w)
  wire [511:0] ram_rdata;

  cft_sram_256x64 u_ram_s00 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[63:0]),
    .rdata (ram_rdata[63:0])
  );

  cft_sram_256x64 u_ram_s10 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[127:64]),
    .rdata (ram_rdata[127:64])
  );

  cft_sram_256x64 u_ram_s20 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[191:128]),
    .rdata (ram_rdata[191:128])
  );

  cft_sram_256x64 u_ram_s30 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[255:192]),
    .rdata (ram_rdata[255:192])
  );

  cft_sram_256x64 u_ram_s01 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[319:256]),
    .rdata (ram_rdata[319:256])
  );

  cft_sram_256x64 u_ram_s11 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[383:320]),
    .rdata (ram_rdata[383:320])
  );

  cft_sram_256x64 u_ram_s21 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[447:384]),
    .rdata (ram_rdata[447:384])
  );

  cft_sram_256x64 u_ram_s31 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[511:448]),
    .rdata (ram_rdata[511:448])
  );

  // S4 LOOKUP
  assign lookup = x_valid & (x_code == 4'd0);

  reg [26:0] lookup_tag;
  reg        write_en;
  reg [63:0] write_data;

  always @(posedge clk) begin
    lookup_set <= cid_set;
    lookup_tag <= cid_tag;
  end

  always @(posedge clk) begin
    if (!rst_core_n) begin
      lookup_s5 <= 1'b0;
      lookup_s6 <= 1'b0;
    end else begin
      lookup_s5 <= lookup;
      lookup_s6 <= lookup_s5;
    end
  end

  // LIVE WINDOW
  // Sampled every cycle, so a header sees the tick count of its S4 cycle.
  reg [8:0] now_q;
  reg [8:0] window_low;
  reg       window_wraps;

  always @(posedge clk) begin
    now_q        <= tick_now;
    window_low   <= tick_now - {1'b0, cfg_timeout};
    window_wraps <= tick_now < {1'b0, cfg_timeout};
  end

  // S5 COMPARE
  // The header before this one writes at the edge after this read, so its
  // session write is taken from the write registers instead of the macro.
  // The way it hits is found in S4 and registered, to keep the compare of
  // the two sets off the read path.
  wire [3:0]  way_valid;
  wire [3:0]  way_live;
  wire [3:0]  way_match;
  wire [35:0] way_age;
  wire [7:0]  way_state;
  wire [11:0] way_port;
  wire [39:0] way_backend;
  wire [3:0]  way_bound;
  wire [43:0] way_binding;

  reg  [3:0]  bypass_way;

  genvar way;
  genvar other;
  genvar bank;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_compare
      wire [63:0] stored = lookup_set[8] ? ram_rdata[64 * (way + 4) +: 64] : ram_rdata[64 * way +: 64];
      wire [63:0] entry  = bypass_way[way] ? write_data : stored;
      wire        live   = entry[63] & (entry[62:61] != 2'd3) & live_stamp(entry[8:0], window_low, now_q, window_wraps);

      reg         valid_q;
      reg         live_q;
      reg         match_q;
      reg  [8:0]  age_q;
      reg  [1:0]  state_q;
      reg  [2:0]  port_q;
      reg  [9:0]  backend_q;
      reg         bound_q;
      reg  [10:0] binding_q;

      always @(posedge clk) begin
        valid_q   <= entry[63];
        live_q    <= live;
        match_q   <= live & (entry[60:34] == lookup_tag);
        age_q     <= now_q - entry[8:0];
        state_q   <= entry[62:61];
        port_q    <= entry[33:31];
        backend_q <= entry[30:21];
        bound_q   <= entry[20];
        binding_q <= entry[19:9];
      end

      assign way_valid[way]             = valid_q;
      assign way_live[way]              = live_q;
      assign way_match[way]             = match_q;
      assign way_age[9 * way +: 9]      = age_q;
      assign way_state[2 * way +: 2]    = state_q;
      assign way_port[3 * way +: 3]     = port_q;
      assign way_backend[10 * way +: 10] = backend_q;
      assign way_bound[way]             = bound_q;
      assign way_binding[11 * way +: 11] = binding_q;
    end
  endgenerate

  reg [8:0]  decide_set;
  reg [26:0] decide_tag;
  reg [8:0]  decide_now;

  always @(posedge clk) begin
    decide_set <= lookup_set;
    decide_tag <= lookup_tag;
    decide_now <= now_q;
  end

  // S6 HIT WAY
  wire [3:0] known_match = way_match & tuple_known;
  wire       hit         = |way_match;
  wire       known_hit   = |known_match;
  wire [3:0] hit_pick    = known_hit ? lowest(known_match) : lowest(way_match);

  // S6 VICTIM
  // Ties on age go to the lowest way, so each way must beat the ways below
  // it and at least equal the ways above it.
  wire [3:0] invalid = ~way_valid;
  wire [3:0] dead    = way_valid & ~way_live;
  wire [3:0] oldest;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_oldest
      wire [3:0] beats;
      for (other = 0; other < 4; other = other + 1) begin : g_other
        if (other < way) begin : g_below
          assign beats[other] = way_age[9 * way +: 9] > way_age[9 * other +: 9];
        end else begin : g_above
          assign beats[other] = way_age[9 * way +: 9] >= way_age[9 * other +: 9];
        end
      end
      assign oldest[way] = &beats;
    end
  endgenerate

  wire       evict  = ~|invalid & ~|dead;
  wire [3:0] victim = (|invalid) ? lowest(invalid) : (|dead) ? lowest(dead) : oldest;
  wire [3:0] pick   = hit ? hit_pick : victim;

  // S6 DROP AND INSERT PER WAY
  // Worked out for every way in parallel and then selected by the pick,
  // to keep the age compares off the insert path.
  wire [3:0] way_drop;
  wire [3:0] way_same;
  wire [3:0] way_placed;
  wire [7:0] way_choice;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_insert
      wire [10:0] binding    = way_binding[11 * way +: 11];
      wire        drop       = way_valid[way] & way_bound[way];
      wire        same       = drop & (binding[10:2] == tuple_set);
      wire [3:0]  barred     = {4{drop & (binding[10] == tuple_set[8])}} & (4'd1 << binding[1:0]);
      wire [3:0]  candidates = tuple_free & ~barred;
      wire        free_way   = |candidates;

      assign way_drop[way]           = drop;
      assign way_same[way]           = same;
      assign way_placed[way]         = same | free_way;
      assign way_choice[2 * way +: 2] = same ? binding[1:0] : first_way(candidates[2:0]);
    end
  endgenerate

  // S6 SELECT
  reg        pick_drop;
  reg        pick_same;
  reg        pick_placed;
  reg [1:0]  pick_choice;
  reg [1:0]  pick_state;
  reg [2:0]  pick_port;
  reg [9:0]  pick_backend;
  reg        pick_bound;
  reg [10:0] pick_binding;

  integer index;

  always @* begin
    pick_drop    = 1'b0;
    pick_same    = 1'b0;
    pick_placed  = 1'b0;
    pick_choice  = 2'd0;
    pick_state   = 2'd0;
    pick_port    = 3'd0;
    pick_backend = 10'd0;
    pick_bound   = 1'b0;
    pick_binding = 11'd0;
    for (index = 0; index < 4; index = index + 1) begin
      pick_drop    = pick_drop | (pick[index] & way_drop[index]);
      pick_same    = pick_same | (pick[index] & way_same[index]);
      pick_placed  = pick_placed | (pick[index] & way_placed[index]);
      pick_choice  = pick_choice | ({2{pick[index]}} & way_choice[2 * index +: 2]);
      pick_state   = pick_state | ({2{pick[index]}} & way_state[2 * index +: 2]);
      pick_port    = pick_port | ({3{pick[index]}} & way_port[3 * index +: 3]);
      pick_backend = pick_backend | ({10{pick[index]}} & way_backend[10 * index +: 10]);
      pick_bound   = pick_bound | (pick[index] & way_bound[index]);
      pick_binding = pick_binding | ({11{pick[index]}} & way_binding[11 * index +: 11]);
    end
  end

  // S6 DECISION
  wire insert_request = lookup_s6 & (hit ? ~known_hit : map_valid);
  wire migrate        = hit & ~known_hit & pick_drop;
  wire session_write  = lookup_s6 & (hit | map_valid);

  assign insert_en  = insert_request & pick_placed;
  assign insert_way = pick_choice;
  assign drop_en    = insert_request & pick_drop & ~pick_same;
  assign drop_set   = pick_binding[10:2];
  assign drop_way   = pick_binding[1:0];

  // A hit moves state 0 to 1 and keeps 1 and 2, and a migration sets 2.
  wire       kept_state = migrate | pick_state[1];
  wire [1:0] new_state  = hit ? {kept_state, ~kept_state} : 2'd0;
  wire [2:0] new_port   = hit ? pick_port : map_port;
  wire [9:0] new_backend = hit ? pick_backend : map_backend;
  wire [11:0] new_binding = known_hit ? {pick_bound, pick_binding} : {pick_placed, {11{pick_placed}} & {tuple_set, pick_choice}};

  wire [3:0] hit_code  = migrate ? CODE_MIGRATED : CODE_HIT;
  wire [3:0] miss_code = map_valid ? (evict ? CODE_NEW_EVICT : CODE_NEW) : CODE_NO_BACKEND;

  always @(posedge clk) begin
    bypass_way <= {4{session_write & (decide_set == cid_set)}} & pick;
  end

  // S7 WRITE REGISTERS
  // Loaded with zero while the start-up sweep runs, since the sweep writes
  // these registers into both tables.
  always @(posedge clk) begin
    if (!rst_core_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= session_write;
    end
  end

  always @(posedge clk) begin
    if (init_busy) begin
      write_set  <= 9'd0;
      write_way  <= 2'd0;
      write_data <= 64'd0;
    end else if (lookup_s6) begin
      write_set       <= decide_set;
      write_way       <= encode(pick[3:1]);
      write_data      <= {1'b1, new_state, decide_tag, new_port, new_backend, new_binding, decide_now};
      result_code     <= hit ? hit_code : miss_code;
      result_unplaced <= insert_request & ~pick_placed;
    end
  end

  assign result_state   = write_data[62:61];
  assign result_port    = write_data[33:31];
  assign result_backend = write_data[30:21];
  assign result_bound   = write_data[20];

  // AGE SWEEP
  // One operation every four cycles: read at an odd edge, capture, mark,
  // write back at the following even edge.
  reg [1:0]   sweep_state;
  reg         sweep_bank;
  reg [7:0]   sweep_row0;               // row pointer of bank 0
  reg [7:0]   sweep_row1;               // row pointer of bank 1
  reg [255:0] sweep_data;
  reg [3:0]   sweep_skip;
  reg [3:0]   sweep_mark;

  wire       sweep_read      = (sweep_state == 2'd0) & phase & ~init_busy;
  wire       sweep_bank_next = lookup ? ~cid_set[8] : ~sweep_bank;
  wire [7:0] sweep_row       = sweep_bank ? sweep_row1 : sweep_row0;
  wire [15:0] sweep_rows     = {sweep_row1, sweep_row0};

  always @(posedge clk) begin
    if (!rst_core_n) begin
      sweep_state   <= 2'd0;
      sweep_bank    <= 1'b1;
      sweep_row0    <= 8'd0;
      sweep_row1    <= 8'd0;
    end else begin
      if (sweep_read) begin
        sweep_state <= 2'd1;
        sweep_bank  <= sweep_bank_next;
      end else if (sweep_state != 2'd0) begin
        sweep_state <= sweep_state + 2'd1;
      end
      if (sweep_state == 2'd3 && !sweep_bank) begin
        sweep_row0 <= sweep_row0 + 8'd1;
      end
      if (sweep_state == 2'd3 && sweep_bank) begin
        sweep_row1 <= sweep_row1 + 8'd1;
      end
    end
  end

  // A header write to the swept row at the edge after the read is newer
  // than the captured data, so that way is left alone.
  always @(posedge clk) begin
    if (sweep_state == 2'd1) begin
      sweep_data <= sweep_bank ? ram_rdata[511:256] : ram_rdata[255:0];
      sweep_skip <= {4{write_en & (write_set == {sweep_bank, sweep_row})}} & (4'd1 << write_way);
    end
  end

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_mark
      wire [2:0] flags = sweep_data[64 * way + 61 +: 3];
      wire [8:0] stamp = sweep_data[64 * way +: 9];
      wire       stale = flags[2] & (flags[1:0] != 2'd3) & ~live_stamp(stamp, window_low, now_q, window_wraps);

      always @(posedge clk) begin
        if (sweep_state == 2'd2) begin
          sweep_mark[way] <= stale & ~sweep_skip[way];
        end
      end
    end
  endgenerate

  wire sweep_write = sweep_state == 2'd3;

  assign expired_count = {3{sweep_write}} & ({2'd0, sweep_mark[0]} + {2'd0, sweep_mark[1]} + {2'd0, sweep_mark[2]} + {2'd0, sweep_mark[3]});

  // MACRO PINS
  // Reads at odd edges and writes at even edges. The hash drives the row
  // of the bank that the header reads through the first mux only.
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      wire header_read  = lookup & (cid_set[8] == bank);
      wire swept_read   = sweep_read & (sweep_bank_next == bank);
      wire header_write = write_en & (write_set[8] == bank);
      wire swept_write  = sweep_write & (sweep_bank == bank);

      assign ram_addr[8 * bank +: 8] = header_read ? cid_set[7:0] : init_busy ? init_row : header_write ? write_set[7:0] : sweep_rows[8 * bank +: 8];

      for (way = 0; way < 4; way = way + 1) begin : g_way
        wire header_target = header_write & (write_way == way);
        wire swept_target  = swept_write & sweep_mark[way];
        wire [63:0] marked = {sweep_data[64 * way + 63], 2'b11, sweep_data[64 * way +: 61]};

        assign ram_ce[4 * bank + way] = init_busy | header_read | swept_read | header_target | swept_target;
        assign ram_we[4 * bank + way] = init_busy | header_target | swept_target;
        assign ram_wdata[64 * (4 * bank + way) +: 64] = swept_target ? marked : write_data;
      end
    end
  endgenerate

endmodule
