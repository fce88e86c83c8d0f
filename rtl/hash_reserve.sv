// Reservation unit: engine grants, start delays and arrival cycles, one cycle after issue.
module hash_reserve
  import hash_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           issue_enable,
  input  logic [STAGES-1:0]              port_ready,
  input  logic [STAGES-1:0]              port_valid,
  input  logic [STAGES-1:0][1:0]         port_kind,
  input  logic [STAGES-1:0]              port_last,
  input  logic [STAGES-1:0]              spare_lowest_valid,  // lowest free context
  input  logic [STAGES-1:0]              spare_other_valid,   // next one, if the lowest was taken
  output logic [TILES-1:0][STAGES-1:0]   grant_port,
  output logic [TILES-1:0][1:0]          grant_delay,
  output logic [TILES-1:0]               grant_late,
  output logic [TILES-1:0]               grant_two,
  output logic [STAGES-1:0]              request_start,
  output logic [STAGES-1:0][1:0]         request_kind,
  output logic [STAGES-1:0]              request_granted,
  output logic [STAGES-1:0]              request_late,
  output logic [STAGES-1:0]              request_two,
  output logic [STAGES-1:0]              continue_beat,
  output logic [5:0]                     cycle_count,
  output logic [STAGES-1:0]              arrival_due
);

  localparam int X_MAX = 22;        // latest free cycle, relative to g + 4
  localparam int FIRST_ARRIVAL = 10;

  // PORT ORDER
  // The ports are served in a rotating order, and everything below runs in that order
  // (position 0 first). The control bits are rotated as they are registered, and the
  // masks move one position each cycle, so no rotation sits on the grant path.
  logic [STAGES-1:0] order;         // one-hot first port of this cycle
  logic [STAGES-1:0] order_next;
  logic [STAGES-1:0] order_q;       // order of the grants now in the output registers

  assign order_next = issue_enable ? {order[STAGES-2:0], order[STAGES-1]} : 4'b1000;

  always_ff @(posedge clk) begin
    order <= order_next;
    order_q <= order;
  end

  // CONTROL REGISTERS
  logic [STAGES-1:0]      accept;
  logic [STAGES-1:0]      lookup_in;
  logic [STAGES-1:0]      lookup_rotated;
  logic [STAGES-1:0]      two_rotated;
  logic [STAGES-1:0]      lookup;   // position order
  logic [STAGES-1:0]      two;
  logic [STAGES-1:0]      valid_q;  // port order
  logic [STAGES-1:0][1:0] kind_q;

  assign accept = port_valid & port_ready;

  always_comb begin
    for (int p = 0; p < STAGES; p++) begin
      lookup_in[p] = accept[p] & (port_kind[p] == KIND_LOOKUP);
    end
    for (int i = 0; i < STAGES; i++) begin
      lookup_rotated[i] = 1'b0;
      two_rotated[i] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        lookup_rotated[i] = lookup_rotated[i] | (order_next[s] & lookup_in[(s + i) % STAGES]);
        two_rotated[i] = two_rotated[i] | (order_next[s] & ~port_last[(s + i) % STAGES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup <= lookup_rotated;
    two <= two_rotated;
    valid_q <= accept;
    kind_q <= port_kind;
  end

  // ENGINE AND STAGE STATE
  logic [TILES-1:0][4:0]        free_gap;      // engine free cycle minus g + 4, at least 0
  logic [TILES-1:0][X_MAX:0]    free_onehot;   // the same, one-hot
  logic [TILES-1:0][4:0]        second_start;  // start of the second-newest beat, relative
  logic [TILES-1:0][4:0]        third_start;   // start of the third-newest beat, relative
  logic [STAGES-1:0][31:0]      mask;          // reserved arrival cycles, position order
  logic [STAGES-1:0]            late_q;        // late grant last cycle, by last cycle's position
  logic [TILES-1:0][STAGES-1:0] chosen_q;
  logic [TILES-1:0]             two_q;
  logic [TILES-1:0]             blocked;

  always_comb begin
    for (int e = 0; e < TILES; e++) begin
      blocked[e] = (|chosen_q[e]) & two_q[e];
    end
  end

  // CONTEXT AVAILABILITY
  logic [STAGES-1:0] spare;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      spare[i] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        spare[i] = spare[i] | (order[s] & (late_q[(i + 1) % STAGES] ? spare_other_valid[(s + i) % STAGES]
                                                                      : spare_lowest_valid[(s + i) % STAGES]));
      end
    end
  end

  // ARRIVAL WINDOWS
  // For each stage and engine, the delay d is the first free mask bit in a window of
  // four from arrival 10 + 2 * two + free_gap. Arrivals past cycle 31 count as reserved.
  // The first free bit is found once per window start, and each engine then selects its
  // start. Both key lengths are looked up at once and chosen last, to keep the wide
  // fan-out of the key length off this path.
  localparam int STARTS = X_MAX + 3;

  logic [STAGES-1:0][STARTS-1:0][3:0]     first_free;
  logic [STAGES-1:0][TILES-1:0][3:0]      delay_one;
  logic [STAGES-1:0][TILES-1:0][3:0]      delay_two;
  logic [STAGES-1:0][TILES-1:0][3:0]      delay_onehot;
  logic [STAGES-1:0][TILES-1:0]           found;
  logic [STAGES-1:0][TILES-1:0]           meet;
  logic [STAGES-1:0][TILES-1:0]           room;
  logic [STAGES-1:0][TILES-1:0]           eligible;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      for (int n = 0; n < STARTS; n++) begin
        for (int m = 0; m < 4; m++) begin
          first_free[i][n][m] = 1'b0;
          if (FIRST_ARRIVAL + n + m < 32) begin
            first_free[i][n][m] = ~mask[i][FIRST_ARRIVAL + n + m];
            for (int k = 0; k < m; k++) begin
              first_free[i][n][m] = first_free[i][n][m] & mask[i][FIRST_ARRIVAL + n + k];
            end
          end
        end
      end
    end

    for (int i = 0; i < STAGES; i++) begin
      for (int e = 0; e < TILES; e++) begin
        for (int m = 0; m < 4; m++) begin
          delay_one[i][e][m] = 1'b0;
          delay_two[i][e][m] = 1'b0;
          for (int u = 0; u <= X_MAX; u++) begin
            delay_one[i][e][m] = delay_one[i][e][m] | (free_onehot[e][u] & first_free[i][u][m]);
            delay_two[i][e][m] = delay_two[i][e][m] | (free_onehot[e][u] & first_free[i][u + 2][m]);
          end
        end
        delay_onehot[i][e] = two[i] ? delay_two[i][e] : delay_one[i][e];
        found[i][e] = |delay_onehot[i][e];

        // slot met when the arrival is at most g + 12
        meet[i][e] = two[i] ? free_onehot[e][0] & delay_two[i][e][0]
                            : (free_onehot[e][0] & (|delay_one[i][e][2:0]))
                            | (free_onehot[e][1] & (|delay_one[i][e][1:0]))
                            | (free_onehot[e][2] & delay_one[i][e][0]);

        // queue room
        room[i][e] = two[i] ? second_start[e] < 5'd4 : third_start[e] < 5'd3;

        eligible[i][e] = lookup[i] & found[i][e] & room[i][e] & ~blocked[e] & (meet[i][e] | spare[i]);
      end
    end
  end

  // ENGINE ORDER
  // For one stage, engine f arrives strictly before engine e exactly when its arrival
  // lies before the first cycle of e's window, that is free_gap[f] + d[f] < free_gap[e].
  // Equal arrivals go to the lower engine number.
  logic [TILES-1:0][TILES-1:0][4:1]      gap_ahead;   // free_gap[e] - free_gap[f] >= m
  logic [STAGES-1:0][TILES-1:0][TILES-1:0] earlier;   // [i][f][e]: f strictly before e
  logic [STAGES-1:0][TILES-1:0][TILES-1:0] beats;     // [i][f][e]: eligible f wins over e

  always_comb begin
    for (int f = 0; f < TILES; f++) begin
      for (int e = 0; e < TILES; e++) begin
        for (int m = 1; m <= 4; m++) begin
          gap_ahead[f][e][m] = ({1'b0, free_gap[f]} + 6'(m)) <= {1'b0, free_gap[e]};
        end
      end
    end

    for (int i = 0; i < STAGES; i++) begin
      for (int f = 0; f < TILES; f++) begin
        for (int e = 0; e < TILES; e++) begin
          earlier[i][f][e] = (delay_onehot[i][f][0] & gap_ahead[f][e][1])
                           | (delay_onehot[i][f][1] & gap_ahead[f][e][2])
                           | (delay_onehot[i][f][2] & gap_ahead[f][e][3])
                           | (delay_onehot[i][f][3] & gap_ahead[f][e][4]);
        end
      end
      for (int f = 0; f < TILES; f++) begin
        for (int e = 0; e < TILES; e++) begin
          beats[i][f][e] = eligible[i][f] & ((f < e) ? ~earlier[i][e][f] : earlier[i][f][e]);
        end
      end
    end
  end

  // ALLOCATION
  // Each position takes the best engine that earlier positions left free.
  logic [TILES-1:0]               available;
  logic [STAGES-1:0][TILES-1:0]   chosen;

  always_comb begin
    available = '1;
    for (int i = 0; i < STAGES; i++) begin
      for (int e = 0; e < TILES; e++) begin
        chosen[i][e] = available[e] & eligible[i][e];
        for (int f = 0; f < TILES; f++) begin
          if (f != e) begin
            chosen[i][e] = chosen[i][e] & ~(available[f] & beats[i][f][e]);
          end
        end
      end
      available = available & ~chosen[i];
    end
  end

  // NEXT ENGINE STATE
  // A grant of d and b beats moves the free cycle to start + 2b; relative to the next
  // cycle that is free_gap + d + 2b - 1. The newest start is then free_gap + 2 or less.
  logic [STAGES-1:0][TILES-1:0][1:0]   delay;
  logic [STAGES-1:0][TILES-1:0][31:0]  arrival_onehot;
  logic [STAGES-1:0][TILES-1:0][4:0]   gap_granted;
  logic [TILES-1:0]                    taken;
  logic [TILES-1:0][4:0]               free_gap_next;
  logic [TILES-1:0][X_MAX:0]           free_onehot_next;
  logic [TILES-1:0][4:0]               second_start_next;
  logic [TILES-1:0][4:0]               third_start_next;
  logic [TILES-1:0][4:0]               gap_step;
  logic [TILES-1:0][4:0]               second_step;
  logic [TILES-1:0][4:0]               third_step;
  logic [TILES-1:0][1:0]               delay_next;
  logic [TILES-1:0]                    late_next;
  logic [TILES-1:0]                    two_next;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      for (int e = 0; e < TILES; e++) begin
        delay[i][e] = {delay_onehot[i][e][2] | delay_onehot[i][e][3], delay_onehot[i][e][1] | delay_onehot[i][e][3]};
        gap_granted[i][e] = free_gap[e] + 5'(delay[i][e]) + (two[i] ? 5'd3 : 5'd1);
        arrival_onehot[i][e] = '0;
        for (int u = 0; u <= X_MAX; u++) begin
          for (int m = 0; m < 4; m++) begin
            if (FIRST_ARRIVAL + u + m < 32) begin
              arrival_onehot[i][e][FIRST_ARRIVAL + u + m] = arrival_onehot[i][e][FIRST_ARRIVAL + u + m]
                                                          | (~two[i] & free_onehot[e][u] & delay_onehot[i][e][m]);
            end
            if (FIRST_ARRIVAL + 2 + u + m < 32) begin
              arrival_onehot[i][e][FIRST_ARRIVAL + 2 + u + m] = arrival_onehot[i][e][FIRST_ARRIVAL + 2 + u + m]
                                                              | (two[i] & free_onehot[e][u] & delay_onehot[i][e][m]);
            end
          end
        end
      end
    end

    for (int e = 0; e < TILES; e++) begin
      gap_step[e] = (free_gap[e] == 5'd0) ? 5'd0 : free_gap[e] - 5'd1;
      second_step[e] = (second_start[e] == 5'd0) ? 5'd0 : second_start[e] - 5'd1;
      third_step[e] = (third_start[e] == 5'd0) ? 5'd0 : third_start[e] - 5'd1;
      taken[e] = 1'b0;
      free_gap_next[e] = '0;
      free_onehot_next[e] = '0;
      second_start_next[e] = '0;
      third_start_next[e] = '0;
      delay_next[e] = '0;
      late_next[e] = 1'b0;
      two_next[e] = 1'b0;
      for (int i = 0; i < STAGES; i++) begin
        taken[e] = taken[e] | chosen[i][e];
        free_gap_next[e] = free_gap_next[e] | ({5{chosen[i][e]}} & gap_granted[i][e]);
        free_onehot_next[e] = free_onehot_next[e] | ({(X_MAX + 1){chosen[i][e]}} & arrival_onehot[i][e][31:31 - X_MAX]);
        second_start_next[e] = second_start_next[e]
                             | ({5{chosen[i][e]}} & (two[i] ? gap_granted[i][e] : free_gap[e] + 5'd1));
        third_start_next[e] = third_start_next[e]
                            | ({5{chosen[i][e]}} & (two[i] ? free_gap[e] + 5'd1 : second_step[e]));
        delay_next[e] = delay_next[e] | ({2{chosen[i][e]}} & delay[i][e]);
        late_next[e] = late_next[e] | (chosen[i][e] & ~meet[i][e]);
        two_next[e] = two_next[e] | (chosen[i][e] & two[i]);
      end
      if (!taken[e]) begin
        free_gap_next[e] = gap_step[e];
        free_onehot_next[e] = {1'b0, free_onehot[e][X_MAX:2], free_onehot[e][1] | free_onehot[e][0]};
        second_start_next[e] = second_step[e];
        third_start_next[e] = third_step[e];
      end
    end
  end

  // NEXT MASKS
  // Position i of this cycle is position i - 1 of the next one.
  logic [STAGES-1:0][31:0] mask_reserved;
  logic [STAGES-1:0]       granted;
  logic [STAGES-1:0]       granted_late;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      mask_reserved[i] = mask[i];
      granted[i] = |chosen[i];
      granted_late[i] = 1'b0;
      for (int e = 0; e < TILES; e++) begin
        mask_reserved[i] = mask_reserved[i] | (chosen[i][e] ? arrival_onehot[i][e] : 32'd0);
        granted_late[i] = granted_late[i] | (chosen[i][e] & ~meet[i][e]);
      end
    end
  end

  // STATE REGISTERS
  logic [STAGES-1:0] granted_q;
  logic [STAGES-1:0] two_granted_q;
  logic [STAGES-1:0] start_q;
  logic [TILES-1:0][1:0] delay_q;
  logic [TILES-1:0]      late_engine_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_gap <= '0;
      free_onehot <= {TILES{23'd1}};
      second_start <= '0;
      third_start <= '0;
      mask <= '0;
      chosen_q <= '0;
      late_q <= '0;
      granted_q <= '0;
      two_granted_q <= '0;
      start_q <= '0;
      cycle_count <= '0;
    end else begin
      free_gap <= free_gap_next;
      free_onehot <= free_onehot_next;
      second_start <= second_start_next;
      third_start <= third_start_next;
      for (int i = 0; i < STAGES; i++) begin
        mask[(i + STAGES - 1) % STAGES] <= mask_reserved[i] >> 1;
        for (int e = 0; e < TILES; e++) begin
          chosen_q[e][i] <= chosen[i][e];
        end
      end
      late_q <= granted_late;
      granted_q <= granted;
      two_granted_q <= granted & two;
      for (int p = 0; p < STAGES; p++) begin
        start_q[p] <= valid_q[p] & (kind_q[p] != KIND_CONTINUE);
      end
      cycle_count <= cycle_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    delay_q <= delay_next;
    late_engine_q <= late_next;
    two_q <= two_next;
    request_kind <= kind_q;
  end

  // OUTPUTS IN PORT ORDER
  always_comb begin
    for (int p = 0; p < STAGES; p++) begin
      request_granted[p] = 1'b0;
      request_late[p] = 1'b0;
      request_two[p] = 1'b0;
      arrival_due[p] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        request_granted[p] = request_granted[p] | (order_q[s] & granted_q[(p + STAGES - s) % STAGES]);
        request_late[p] = request_late[p] | (order_q[s] & late_q[(p + STAGES - s) % STAGES]);
        request_two[p] = request_two[p] | (order_q[s] & two_granted_q[(p + STAGES - s) % STAGES]);
        arrival_due[p] = arrival_due[p] | (order[s] & mask[(p + STAGES - s) % STAGES][0]);
      end
      continue_beat[p] = valid_q[p] & (kind_q[p] == KIND_CONTINUE);
    end
    for (int e = 0; e < TILES; e++) begin
      for (int p = 0; p < STAGES; p++) begin
        grant_port[e][p] = 1'b0;
        for (int s = 0; s < STAGES; s++) begin
          grant_port[e][p] = grant_port[e][p] | (order_q[s] & chosen_q[e][(p + STAGES - s) % STAGES]);
        end
      end
    end
  end

  assign request_start = start_q;
  assign grant_delay = delay_q;
  assign grant_late = late_engine_q;
  assign grant_two = two_q;

endmodule
