// Hierarchical-Z buffer: the farthest depth of every 32x32 tile, a 64x64 quad
// to a word, in eight single-port banks behind a 4x8 crossbar. Each slice keeps
// up to four lookups here and issues one a cycle to a free bank, and one read
// serves every slice that asks for the same word. Updates merge per bank and
// reach the bank by read-modify-write, lookups read through the pending ones,
// and a clear marker flushes them and sweeps the far value into every word.
module hiz_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         checking,

    // tile updates
    input  wire         update_valid,
    input  wire [12:0]  update_tile,
    input  wire [15:0]  update_depth,
    output wire         update_take,
    output wire         update_hold,
    input  wire         update_port_valid,
    input  wire [12:0]  update_port_tile,

    // clears
    input  wire         depth_greater,
    input  wire         clear_toggle,
    input  wire         ctl_reset,
    output reg          clear_taken,
    output wire         busy,
    output wire         full,
    output wire         valid,

    // slice lookups
    input  wire [3:0]   request_valid,
    input  wire [19:0]  request_tag,
    input  wire [23:0]  request_qx,
    input  wire [23:0]  request_qy,
    input  wire [15:0]  request_tiles,
    input  wire [63:0]  request_depth,
    input  wire [3:0]   request_greater,
    output reg  [3:0]   request_credit,
    output reg  [3:0]   response_valid,
    output reg  [19:0]  response_tag,
    output reg  [3:0]   response_cull,

    // events
    output reg          event_update,
    output reg          error_tile_range
);


    localparam IDLE = 2'd0;
    localparam READ = 2'd1;
    localparam WRITE = 2'd2;

    // clear state
    reg       sweeping;
    reg [7:0] sweep_address;
    reg       swept;
    reg [3:0] pending;

    // A control reset returns the toggle to 0, which is no request. The reset
    // is sampled beside the toggle, so a move made while it was in force is
    // masked and a write just before it still counts.
    reg  clear_reset_seen;
    wire clear_new = clear_taken != clear_toggle && !clear_reset_seen;

    assign busy = pending != 4'd0 || sweeping;
    assign full = pending == 4'd15;
    assign valid = swept && pending == 4'd0 && !sweeping;

    // Lookups return "not culled" from the moment a request is written.
    wire lookup_invalid = !valid || clear_new;

    // update pipeline, tile row
    reg        row_valid;
    reg        row_marker;
    reg [6:0]  row_tile;
    reg [6:0]  row;
    reg [15:0] row_depth;

    // update pipeline, bank and address
    reg        apply_valid;
    reg        apply_marker;
    reg [7:0]  apply_banks;
    reg [7:0]  apply_address;
    reg [1:0]  apply_tile;
    reg [15:0] apply_depth;
    reg        apply_done;

    wire apply_move = !apply_valid || apply_done;
    wire row_move = !row_valid || apply_move;

    wire update_marker = update_tile == 13'h1FFF;
    wire update_range = update_tile >= 13'd8160 && !update_marker;

    assign update_take = update_valid && row_move;
    assign update_hold = (apply_valid && apply_marker) || sweeping;

    // The row is tile / 120, formed as (tile / 8 + 1) * 4369 >> 16, which is
    // exact for every tile number and shorter than a full 13-bit product.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] row_product = {13'd0, update_tile[12:3]} * 23'd4369 + 23'd4369;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else if (row_move) begin
            row_valid <= update_valid && !update_range;
        end
    end

    always @(posedge clk) begin
        if (row_move) begin
            row_marker <= update_marker;
            row_tile <= update_tile[6:0];
            row <= row_product[22:16];
            row_depth <= update_depth;
        end
    end

    // Updates are counted as the port accepts them, since the head may wait
    // out a whole sweep.
    wire port_marker = update_port_tile == 13'h1FFF;

    always @(posedge clk) begin
        if (reset) begin
            event_update <= 1'b0;
            error_tile_range <= 1'b0;
        end else begin
            event_update <= update_port_valid && !port_marker;
            error_tile_range <= update_port_valid && update_port_tile >= 13'd8160 && !port_marker;
        end
    end

    // Column is tile - 120 * row, which is below 128, so only its low seven
    // bits are formed: tile + 8 * row modulo 128.
    wire [3:0] column_high = row_tile[6:3] + row[3:0];
    wire [6:0] column = {column_high, row_tile[2:0]};
    wire [7:0] row_banks = row_valid ? 8'd1 << {row[1], column[2:1]} : 8'd0;
    wire [4:0] quad_pair_row = row[6:2];
    wire [8:0] row_address = {quad_pair_row, 4'd0} - {4'd0, quad_pair_row} + {5'd0, column[6:3]};

    always @(posedge clk) begin
        if (checking && row_valid && !row_marker) begin
            assert (row_address <= 9'd254)
                else $error("update address %0d beyond 254", row_address);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            apply_valid <= 1'b0;
            apply_banks <= 8'd0;
        end else if (apply_move) begin
            apply_valid <= row_valid;
            apply_banks <= row_banks;
        end
    end

    always @(posedge clk) begin
        if (apply_move) begin
            apply_marker <= row_marker;
            apply_address <= row_address[7:0];
            apply_tile <= {row[0], column[0]};
            apply_depth <= row_depth;
        end
    end

    // merge and write-back registers
    reg        merge_valid [0:7];
    reg [7:0]  merge_address [0:7];
    reg [3:0]  merge_tiles [0:7];
    reg [63:0] merge_data [0:7];
    reg [1:0]  back_state [0:7];
    reg [7:0]  back_address [0:7];
    reg [3:0]  back_tiles [0:7];
    reg [63:0] back_data [0:7];

    wire [63:0] bank_read [0:7];
    reg  [63:0] bank_written [0:7];
    reg  [7:0]  back_free;
    reg         flushed;
    reg         apply_hit;
    reg  [7:0]  evict_blocked;
    reg  [7:0]  back_start;

    // An update waits only when it evicts into a write-back that is still
    // reading. The hit of that update on its bank's merge register is
    // registered a cycle ahead, so the decision needs no address compare.
    always @(*) begin
        flushed = 1'b1;
        for (integer b = 0; b < 8; b = b + 1) begin
            back_free[b] = back_state[b] == IDLE || back_state[b] == WRITE;
            flushed = flushed && !merge_valid[b] && back_state[b] == IDLE;
            evict_blocked[b] = apply_banks[b] && merge_valid[b] && !apply_hit && !back_free[b];
        end
    end

    wire        apply_update = apply_valid && !apply_marker && !sweeping;
    wire        sweep_start = apply_valid && apply_marker && flushed && !sweeping;

    always @(*) begin
        if (apply_marker) begin
            apply_done = sweep_start;
        end else begin
            apply_done = apply_update && evict_blocked == 8'd0;
        end
        for (integer b = 0; b < 8; b = b + 1) begin
            back_start[b] = merge_valid[b] && back_free[b]
                            && ((apply_valid && apply_marker)
                                || (apply_update && apply_banks[b] && !apply_hit));
        end
    end

    always @(posedge clk) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            if (reset) begin
                merge_valid[b] <= 1'b0;
                back_state[b] <= IDLE;
            end else begin
                if (apply_done && !apply_marker && apply_banks[b]) begin
                    merge_valid[b] <= 1'b1;
                end else if (apply_valid && apply_marker && back_free[b]) begin
                    merge_valid[b] <= 1'b0;
                end

                if (back_start[b]) begin
                    back_state[b] <= READ;
                end else if (back_state[b] == READ) begin
                    back_state[b] <= WRITE;
                end else if (back_state[b] == WRITE) begin
                    back_state[b] <= IDLE;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            // An idle write-back holds the far value, and a sweep writes it
            // through these registers, which takes the sweep off the bank
            // data mux. No lookup reads through an idle write-back, and the
            // value is frozen while the sweep runs.
            if (back_start[b]) begin
                back_address[b] <= merge_address[b];
                back_tiles[b] <= merge_tiles[b];
                back_data[b] <= merge_data[b];
            end else if (back_state[b] == IDLE && !sweeping) begin
                back_tiles[b] <= 4'hF;
                back_data[b] <= depth_greater ? 64'h0 : {64{1'b1}};
            end

            if (apply_done && !apply_marker && apply_banks[b]) begin
                merge_address[b] <= apply_address;
                for (integer t = 0; t < 4; t = t + 1) begin
                    if (apply_tile == t[1:0]) begin
                        merge_tiles[b][t] <= 1'b1;
                        merge_data[b][16*t +: 16] <= apply_depth;
                    end else if (!apply_hit) begin
                        merge_tiles[b][t] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(*) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            for (integer t = 0; t < 4; t = t + 1) begin
                bank_written[b][16*t +: 16] = back_tiles[b][t] ? back_data[b][16*t +: 16]
                                                               : bank_read[b][16*t +: 16];
            end
        end
    end

    // apply hit for the next cycle
    reg  [7:0] merge_write;
    reg  [7:0] merge_kept;
    wire [2:0] row_bank = {row[1], row_tile[2:1]};
    wire       row_same = row_address[7:0] == apply_address;
    wire       row_hit = merge_kept[row_bank] && merge_address[row_bank] == row_address[7:0];
    wire       row_bank_written = apply_done && !apply_marker && (apply_banks & row_banks) != 8'd0;

    always @(*) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            merge_write[b] = apply_done && !apply_marker && apply_banks[b];
            merge_kept[b] = merge_write[b]
                            || (merge_valid[b] && !(apply_valid && apply_marker && back_free[b]));
        end
    end

    always @(posedge clk) begin
        if (apply_move) begin
            apply_hit <= row_bank_written ? row_same : row_hit;
        end
    end

    always @(posedge clk) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            if (checking && apply_update && apply_banks[b]) begin
                assert (apply_hit == (merge_valid[b] && merge_address[b] == apply_address))
                    else $error("bank %0d apply hit register differs from its compare", b);
            end
        end
    end

    // clear requests and sweep
    always @(posedge clk) begin
        clear_taken <= clear_toggle;
        clear_reset_seen <= ctl_reset;
    end

    // The control registers hold a request while the count is full.
    always @(posedge clk) begin
        if (reset) begin
            pending <= 4'd0;
        end else if (sweep_start && pending != 4'd0) begin
            pending <= clear_new ? pending : pending - 4'd1;
        end else if (clear_new) begin
            pending <= pending + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (checking && clear_new && !(sweep_start && pending != 4'd0)) begin
            assert (pending != 4'd15)
                else $error("clear request arrived with 15 pending");
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b0;
            swept <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweeping <= 1'b0;
                swept <= 1'b1;
            end
        end
    end

    // lookup entries
    reg        entry_valid [0:15];
    reg [4:0]  entry_tag [0:15];
    reg [11:0] entry_quad [0:15];
    reg [3:0]  entry_tiles [0:15];
    reg [15:0] entry_depth [0:15];
    reg        entry_greater [0:15];
    reg [3:0]  entry_start [0:3];

    reg [3:0]  entry_free [0:3];
    reg [3:0]  arriving [0:3];
    reg [2:0]  request_bank [0:3];
    reg [11:0] request_quad [0:3];

    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            entry_free[s] = 4'd0;
            if (!entry_valid[4*s]) begin
                entry_free[s] = 4'b0001;
            end else if (!entry_valid[4*s+1]) begin
                entry_free[s] = 4'b0010;
            end else if (!entry_valid[4*s+2]) begin
                entry_free[s] = 4'b0100;
            end else begin
                entry_free[s] = 4'b1000;
            end
            arriving[s] = request_valid[s] ? entry_free[s] : 4'd0;
            request_bank[s] = {request_qy[6*s], request_qx[6*s +: 2]};
            request_quad[s] = {request_qy[6*s +: 6], request_qx[6*s +: 6]};
        end
    end

    // Each slice's candidate for the next cycle is chosen one cycle ahead and
    // registered, so the bank grant and the bank address start from flops. A
    // bank is closed to lookups while its write-back uses the port and in the
    // cycle in which an update may change its merge register, so a lookup
    // sees the merge and write-back registers of its own read cycle. The
    // closing flags hold next cycle's superset of those conditions. They are
    // formed from the next state of the update pipeline and registered, which
    // keeps the update pipeline off the pick.
    reg  [7:0] closing;
    reg  [7:0] closing_next;
    reg  [7:0] closing_now;

    // Both outcomes of the apply decision are formed ahead of it. When the
    // apply stage holds, the row stage loads only if it is empty.
    wire [7:0] arriving_banks = update_valid && !update_range ? 8'd1 << {row_product[17], update_tile[2:1]} : 8'd0;
    reg  [7:0] closing_moved;
    reg  [7:0] closing_stay;
    reg  [7:0] kept_moved;
    reg  [7:0] kept_stay;

    always @(*) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            kept_stay[b] = merge_valid[b] && !(apply_valid && apply_marker && back_free[b]);
            kept_moved[b] = (!apply_marker && apply_banks[b]) || kept_stay[b];
            closing_moved[b] = back_start[b] || (kept_moved[b] && row_valid && row_marker)
                               || row_banks[b] || arriving_banks[b];
            closing_stay[b] = back_start[b] || (kept_stay[b] && apply_marker) || apply_banks[b]
                              || (row_valid ? row_banks[b] : arriving_banks[b]);
            closing_next[b] = apply_move ? closing_moved[b] : closing_stay[b];
            closing_now[b] = back_state[b] == READ
                             || (merge_valid[b] && apply_valid && apply_marker)
                             || apply_banks[b] || row_banks[b];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            closing <= 8'd0;
        end else begin
            closing <= closing_next;
        end
    end

    always @(posedge clk) begin
        if (checking) begin
            assert (closing == closing_now)
                else $error("closing flags %h differ from the update state %h", closing, closing_now);
        end
    end

    // Priority picks are formed for every start position at once and then
    // selected by the one-hot start, which keeps the rotation off the pick.
    function automatic [3:0] first_from;
        input [3:0] requests;
        input [3:0] start;
        reg   [3:0] pick;
        begin
            first_from = 4'd0;
            for (integer k = 0; k < 4; k = k + 1) begin
                if (start[k]) begin
                    pick = 4'd0;
                    if (requests[(k + 3) % 4]) pick = 4'd1 << ((k + 3) % 4);
                    if (requests[(k + 2) % 4]) pick = 4'd1 << ((k + 2) % 4);
                    if (requests[(k + 1) % 4]) pick = 4'd1 << ((k + 1) % 4);
                    if (requests[k]) pick = 4'd1 << k;
                    first_from = first_from | pick;
                end
            end
        end
    endfunction

    // slice candidates, registered
    reg [3:0] candidate_valid;
    reg [3:0] candidate_entry [0:3];
    reg [11:0] candidate_quad [0:3];
    reg [2:0]  candidate_bank [0:3];
    reg [9:0]  candidate_address [0:3];

    // The candidates carry their quad, and the word address is formed here,
    // beside the grant, which keeps the adder off the slices' request path.
    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            candidate_bank[s] = {candidate_quad[s][6], candidate_quad[s][1:0]};
            candidate_address[s] = {1'b0, candidate_quad[s][11:7], 4'd0} - {5'd0, candidate_quad[s][11:7]}
                                   + {6'd0, candidate_quad[s][5:2]};
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (checking && candidate_valid[s]) begin
                assert (candidate_address[s] <= 10'd254)
                    else $error("lookup address %0d beyond 254", candidate_address[s]);
            end
        end
    end

    // bank grant
    // A slice wins when no slice ahead of it in this cycle's order asks for
    // the same bank, and every slice asking for the winner's word is served.
    reg [3:0] turn;
    reg [3:0] ahead [0:3];
    reg [3:0] same_bank [0:3];
    reg [3:0] same_word [0:3];
    reg [3:0] won;
    reg [3:0] served;
    reg [7:0] candidate_banks [0:3];
    reg [7:0] bank_lookup;
    reg [7:0] bank_lookup_address [0:7];

    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            candidate_banks[s] = candidate_valid[s] ? 8'd1 << candidate_bank[s] : 8'd0;
            for (integer r = 0; r < 4; r = r + 1) begin
                ahead[s][r] = 1'b0;
                for (integer k = 0; k < 4; k = k + 1) begin
                    if (turn[k] && (r - k + 4) % 4 < (s - k + 4) % 4) begin
                        ahead[s][r] = 1'b1;
                    end
                end
                same_bank[s][r] = candidate_valid[r] && candidate_bank[s] == candidate_bank[r];
                same_word[s][r] = candidate_valid[r] && candidate_quad[s] == candidate_quad[r];
            end
        end
        for (integer s = 0; s < 4; s = s + 1) begin
            won[s] = candidate_valid[s] && (ahead[s] & same_bank[s]) == 4'd0;
        end
        for (integer s = 0; s < 4; s = s + 1) begin
            served[s] = candidate_valid[s] && (won & same_word[s]) != 4'd0;
        end
        for (integer b = 0; b < 8; b = b + 1) begin
            bank_lookup[b] = 1'b0;
            bank_lookup_address[b] = 8'd0;
            for (integer s = 0; s < 4; s = s + 1) begin
                bank_lookup[b] = bank_lookup[b] || candidate_banks[s][b];
                if (won[s] && candidate_banks[s][b]) begin
                    bank_lookup_address[b] = bank_lookup_address[b] | candidate_address[s][7:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            turn <= 4'b0001;
        end else begin
            turn <= {turn[2:0], turn[3]};
        end
    end

    // The candidate is last in the rotation that starts after it, so the pick
    // among the other entries decides, and the candidate stays only when no
    // other entry can go. This keeps the grant off the pick.
    reg [3:0] other [0:3];
    reg [3:0] start_next [0:3];
    reg [3:0] pick [0:3];
    reg [3:0] pick_any;
    reg [3:0] keep;
    reg [2:0]  next_bank [0:15];
    reg [11:0] next_quad [0:15];
    reg [11:0] pick_quad [0:3];

    // A free entry can only be the one that a request arrives in, so the
    // registered valid bit, not the arrival, selects the entry's fields.
    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            for (integer e = 0; e < 4; e = e + 1) begin
                next_quad[4*s+e] = entry_valid[4*s+e] ? entry_quad[4*s+e] : request_quad[s];
                next_bank[4*s+e] = {next_quad[4*s+e][6], next_quad[4*s+e][1:0]};
                if (entry_valid[4*s+e]) begin
                    other[s][e] = !(candidate_valid[s] && candidate_entry[s][e])
                                  && !closing[next_bank[4*s+e]];
                end else begin
                    other[s][e] = arriving[s][e] && !closing[request_bank[s]];
                end
            end
            start_next[s] = candidate_valid[s] ? {candidate_entry[s][2:0], candidate_entry[s][3]}
                                               : entry_start[s];
            pick[s] = first_from(other[s], start_next[s]);
            pick_any[s] = other[s] != 4'd0;
            keep[s] = candidate_valid[s] && !served[s] && !closing[candidate_bank[s]];
            pick_quad[s] = 12'd0;
            for (integer e = 0; e < 4; e = e + 1) begin
                if (pick[s][e]) begin
                    pick_quad[s] = pick_quad[s] | next_quad[4*s+e];
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (reset) begin
                candidate_valid[s] <= 1'b0;
                candidate_entry[s] <= 4'd0;
                entry_start[s] <= 4'b0001;
            end else begin
                candidate_valid[s] <= pick_any[s] || keep[s];
                if (pick_any[s]) begin
                    candidate_entry[s] <= pick[s];
                end
                entry_start[s] <= start_next[s];
            end
            if (pick_any[s]) begin
                candidate_quad[s] <= pick_quad[s];
            end
        end
    end

    // A candidate never names a bank that is busy in its own cycle.
    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (checking && candidate_valid[s]) begin
                assert (back_state[candidate_bank[s]] == IDLE && !apply_banks[candidate_bank[s]])
                    else $error("slice %0d candidate on busy bank %0d", s, candidate_bank[s]);
            end
        end
    end

    // entry updates
    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            for (integer e = 0; e < 4; e = e + 1) begin
                if (reset) begin
                    entry_valid[4*s+e] <= 1'b0;
                end else if (arriving[s][e]) begin
                    entry_valid[4*s+e] <= 1'b1;
                end else if (served[s] && candidate_entry[s][e]) begin
                    entry_valid[4*s+e] <= 1'b0;
                end
            end
            if (reset) begin
                request_credit[s] <= 1'b0;
            end else begin
                request_credit[s] <= served[s];
            end
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            for (integer e = 0; e < 4; e = e + 1) begin
                if (arriving[s][e]) begin
                    entry_tag[4*s+e] <= request_tag[5*s +: 5];
                    entry_quad[4*s+e] <= request_quad[s];
                    entry_tiles[4*s+e] <= request_tiles[4*s +: 4];
                    entry_depth[4*s+e] <= request_depth[16*s +: 16];
                    entry_greater[4*s+e] <= request_greater[s];
                end
            end
        end
    end

    // bank ports
    reg        bank_enable [0:7];
    reg        bank_write [0:7];
    reg [7:0]  bank_address [0:7];

    always @(*) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            bank_enable[b] = sweeping || back_state[b] != IDLE || bank_lookup[b];
            bank_write[b] = sweeping || back_state[b] == WRITE;
            if (sweeping) begin
                bank_address[b] = sweep_address;
            end else if (back_state[b] != IDLE) begin
                bank_address[b] = back_address[b];
            end else begin
                bank_address[b] = bank_lookup_address[b];
            end
        end
    end

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_bank
            sram_256x64 u_bank (
                .clk        (clk),
                .enable     (bank_enable[g]),
                .write      (bank_write[g]),
                .address    (bank_address[g]),
                .write_data (bank_written[g]),
                .read_data  (bank_read[g])
            );
        end
    endgenerate

    // lookup pipeline, read cycle
    // A served lookup's credit goes back to its slice as the lookup enters
    // this cycle, so request_credit is also the cycle's valid flag.
    reg [4:0]  read_tag [0:3];
    reg [7:0]  read_bank [0:3];
    reg [3:0]  read_tiles [0:3];
    reg [15:0] read_depth [0:3];
    reg        read_greater [0:3];
    reg        read_invalid;
    reg [7:0]  read_address [0:7];
    reg [4:0]  chosen_tag [0:3];
    reg [3:0]  chosen_tiles [0:3];
    reg [15:0] chosen_depth [0:3];
    reg        chosen_greater [0:3];

    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            chosen_tag[s] = 5'd0;
            chosen_tiles[s] = 4'd0;
            chosen_depth[s] = 16'd0;
            chosen_greater[s] = 1'b0;
            for (integer e = 0; e < 4; e = e + 1) begin
                if (candidate_entry[s][e]) begin
                    chosen_tag[s] = chosen_tag[s] | entry_tag[4*s+e];
                    chosen_tiles[s] = chosen_tiles[s] | entry_tiles[4*s+e];
                    chosen_depth[s] = chosen_depth[s] | entry_depth[4*s+e];
                    chosen_greater[s] = chosen_greater[s] | entry_greater[4*s+e];
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            read_tag[s] <= chosen_tag[s];
            read_bank[s] <= candidate_banks[s];
            read_tiles[s] <= chosen_tiles[s];
            read_depth[s] <= chosen_depth[s];
            read_greater[s] <= chosen_greater[s];
        end
        read_invalid <= lookup_invalid || sweeping;
        for (integer b = 0; b < 8; b = b + 1) begin
            read_address[b] <= bank_lookup_address[b];
        end
    end

    // read-through of the merge and write-back registers
    reg [63:0] bank_word [0:7];

    always @(*) begin
        for (integer b = 0; b < 8; b = b + 1) begin
            for (integer t = 0; t < 4; t = t + 1) begin
                if (merge_valid[b] && merge_address[b] == read_address[b] && merge_tiles[b][t]) begin
                    bank_word[b][16*t +: 16] = merge_data[b][16*t +: 16];
                end else if (back_state[b] != IDLE && back_address[b] == read_address[b]
                             && back_tiles[b][t]) begin
                    bank_word[b][16*t +: 16] = back_data[b][16*t +: 16];
                end else begin
                    bank_word[b][16*t +: 16] = bank_read[b][16*t +: 16];
                end
            end
        end
    end

    reg [63:0] selected_word [0:3];

    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            selected_word[s] = 64'd0;
            for (integer b = 0; b < 8; b = b + 1) begin
                if (read_bank[s][b]) begin
                    selected_word[s] = selected_word[s] | bank_word[b];
                end
            end
        end
    end

    // lookup pipeline, compare cycle
    reg        compare_valid [0:3];
    reg [4:0]  compare_tag [0:3];
    reg [3:0]  compare_tiles [0:3];
    reg [15:0] compare_depth [0:3];
    reg        compare_greater [0:3];
    reg        compare_invalid;
    reg [63:0] compare_word [0:3];

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (reset) begin
                compare_valid[s] <= 1'b0;
            end else begin
                compare_valid[s] <= request_credit[s];
            end
            compare_tag[s] <= read_tag[s];
            compare_tiles[s] <= read_tiles[s];
            compare_depth[s] <= read_depth[s];
            compare_greater[s] <= read_greater[s];
            compare_word[s] <= selected_word[s];
        end
        compare_invalid <= read_invalid || sweeping;
    end

    // Equal depths never cull, and an uncovered tile does not vote.
    reg [3:0] tile_farther [0:3];
    reg [3:0] cull;

    always @(*) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            for (integer t = 0; t < 4; t = t + 1) begin
                if (compare_greater[s]) begin
                    tile_farther[s][t] = compare_depth[s] < compare_word[s][16*t +: 16];
                end else begin
                    tile_farther[s][t] = compare_depth[s] > compare_word[s][16*t +: 16];
                end
            end
            cull[s] = (tile_farther[s] | ~compare_tiles[s]) == 4'hF && compare_tiles[s] != 4'd0
                      && !compare_invalid && !lookup_invalid;
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 4; s = s + 1) begin
            if (reset) begin
                response_valid[s] <= 1'b0;
            end else begin
                response_valid[s] <= compare_valid[s];
            end
            response_tag[5*s +: 5] <= compare_tag[s];
            response_cull[s] <= cull[s];
        end
    end

endmodule
