// ------------------------------------------------------------------
// frame_sequencer.sv    slots, frames, firing state and gates
// ------------------------------------------------------------------

module frame_sequencer (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        smp_strobe,
    input  logic        fire_strobe,
    input  logic        fire_bank,
    input  logic [1:0]  bank_valid,

    // gate records from the table
    input  logic [31:0] gate_data,
    input  logic        load_gate,
    input  logic [2:0]  load_beam,

    // status
    output logic        firing,
    output logic        active_bank,
    output logic        event_strobe_error,
    output logic        event_fire_rejected,

    // table arbitration
    output logic        table_hold,
    output logic [1:0]  bank_busy,

    // frame state, active and slot kept apart from their bank copies,
    // whose next state is the same, so synthesis keeps every copy local
    (* keep *) output logic active,
    output logic [6:0]  echo_active,
    output logic [5:0]  echo_slot [8],
    output logic        start_phase,
    (* keep *) output logic [5:0] slot,
    output logic [3:0]  start_frame,

    // row group copies
    output logic [3:0]  restart,
    output logic [3:0]  frame_first,
    output logic [3:0]  advance,
    output logic [3:0]  tick_now,
    output logic [3:0]  tick_next,
    output logic [2:0]  head_beam [4],
    output logic [3:0]  steer,

    // gate flags
    output logic        gate_open,
    output logic        gate_last,

    // root clock gate enables
    output logic        enable_echo,
    output logic        enable_engine,
    output logic        enable_lane,
    output logic        enable_stream
);

    localparam int GATE_DELAY = 18;

    localparam logic signed [17:0] FIRST_FRAME = -18'sd12;

    // ------------------------------------------------------------------
    // Firing inputs
    // ------------------------------------------------------------------

    logic fire_pending;
    logic fire_pending_bank;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fire_pending      <= 1'b0;
            fire_pending_bank <= 1'b0;
        end else begin
            fire_pending      <= fire_strobe;
            fire_pending_bank <= fire_bank;
        end
    end

    // ------------------------------------------------------------------
    // Firing state
    // ------------------------------------------------------------------

    logic               armed;
    logic [1:0]         arm_wait;
    logic               active_before;
    logic signed [17:0] frame;
    logic signed [17:0] head_frame;
    logic [15:0]        gate_open_frame [6];
    logic [15:0]        gate_close_frame [6];
    logic [15:0]        final_close;

    logic               accept;
    logic               qualify;
    logic               final_frame;
    logic               last_frame;
    logic               start_end;
    logic               start_keep;
    logic               active_keep;
    logic [5:0]         slot_next;
    logic signed [17:0] head_frame_next;

    // The strobe is judged against the state of the cycle it came in,
    // which active_before holds for the last cycle of a firing.
    assign accept     = fire_pending && !armed && !active && !active_before && bank_valid[fire_pending_bank];
    assign qualify    = armed && (arm_wait == '0) && smp_strobe;
    assign last_frame = active && slot[5] && final_frame;
    assign start_end  = slot[5] && (frame == -18'sd1);

    // A strobe restarts the slots only while no firing is active
    assign slot_next = (!active && smp_strobe) ? 6'b000001 : {slot[4:0], slot[5]};

    // state of the next cycle unless a strobe starts a firing
    assign active_keep = active && !last_frame;
    assign start_keep  = start_phase && !start_end;

    // Only the slot, the firing state and the strobe check take
    // smp_strobe. Frame counts rest at the first frame while no firing
    // is active, so a start does not have to load them.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            armed         <= 1'b0;
            arm_wait      <= '0;
            active        <= 1'b0;
            active_before <= 1'b0;
            start_phase   <= 1'b0;
            slot          <= 6'b000001;
            active_bank   <= 1'b0;
        end else begin
            armed         <= (armed || accept) && !qualify;
            active        <= qualify || active_keep;
            active_before <= active;
            start_phase   <= qualify || start_keep;
            slot          <= slot_next;
            if (accept) begin
                arm_wait    <= 2'd2;
                active_bank <= fire_pending_bank;
            end else if (arm_wait != '0) begin
                arm_wait <= arm_wait - 2'd1;
            end
        end
    end

    // The frame count holds from slot 4 to slot 5, so the end of the
    // firing is decoded a cycle ahead to keep the compare off the paths
    // of the gate enables.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            final_frame <= 1'b0;
        end else begin
            final_frame <= active && slot[4] && (frame == $signed({2'b00, final_close}) + 18'sd4);
        end
    end

    assign head_frame_next = slot[4] ? head_frame + 18'sd1 : head_frame;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame      <= FIRST_FRAME;
            head_frame <= FIRST_FRAME;
        end else if (!active) begin
            frame      <= FIRST_FRAME;
            head_frame <= FIRST_FRAME;
        end else begin
            if (slot[5]) begin
                frame <= frame + 18'sd1;
            end
            head_frame <= head_frame_next;
        end
    end

    assign firing      = armed || active;
    assign table_hold  = start_phase;
    assign start_frame = frame[3:0] + 4'd12;


    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_busy[b] = (firing && (active_bank == 1'(b))) || (accept && (fire_pending_bank == 1'(b)));
        end
    end

    // ------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            event_strobe_error  <= 1'b0;
            event_fire_rejected <= 1'b0;
        end else begin
            event_strobe_error  <= active && (smp_strobe != slot[5]);
            event_fire_rejected <= fire_pending && !accept;
        end
    end

    // ------------------------------------------------------------------
    // Root clock gate enables
    // ------------------------------------------------------------------

    // Slot copies for the seven echo banks and the read addresses
    for (genvar m = 0; m < 8; m++) begin : g_echo_slot
        (* keep *) logic [5:0] slot_copy;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                slot_copy <= 6'b000001;
            end else begin
                slot_copy <= slot_next;
            end
        end

        assign echo_slot[m] = slot_copy;
    end

    // One copy of active for each echo bank, kept apart in synthesis,
    // because the banks sit at the four corners of the die
    for (genvar m = 0; m < 7; m++) begin : g_echo_active
        (* keep *) logic active_copy;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                active_copy <= 1'b0;
            end else begin
                active_copy <= qualify || active_keep;
            end
        end

        assign echo_active[m] = active_copy;
    end

    // One register beside each gate, kept apart in synthesis
    (* keep *) logic echo_open;
    (* keep *) logic engine_open;
    (* keep *) logic lane_open;
    (* keep *) logic stream_open;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            echo_open   <= 1'b0;
            engine_open <= 1'b0;
            lane_open   <= 1'b0;
            stream_open <= 1'b0;
        end else begin
            echo_open   <= armed || accept || active_keep;
            engine_open <= armed || accept || active_keep;
            lane_open   <= armed || accept || active_keep;
            stream_open <= armed || accept || active_keep;
        end
    end

    assign enable_echo   = echo_open;
    assign enable_engine = engine_open;
    assign enable_lane   = lane_open;
    assign enable_stream = stream_open;

    // ------------------------------------------------------------------
    // Gates
    // ------------------------------------------------------------------

    logic [15:0] load_open;
    logic [15:0] load_close;

    assign load_open  = gate_data[15:0];
    assign load_close = gate_data[31:16];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int b = 0; b < 6; b++) begin
                gate_open_frame[b]  <= '0;
                gate_close_frame[b] <= '0;
            end
            final_close <= '0;
        end else begin
            if (load_gate) begin
                gate_open_frame[load_beam]  <= load_open;
                gate_close_frame[load_beam] <= load_close;
                if ((load_close > load_open) && (load_close > final_close)) begin
                    final_close <= load_close;
                end
            end else if (accept) begin
                final_close <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Row group copies
    // ------------------------------------------------------------------

    // Each row group gets its own registered copy, decoded from the
    // state of the cycle before and never from smp_strobe. frame_first
    // and head_beam therefore follow the slot rotation and miss the
    // restart by an idle strobe, which includes the first cycle of a
    // firing. Windows restart and no fetch or gate is due in those
    // cycles, so the miss is never seen.
    logic [2:0] head_beam_next;
    logic       head_in_firing;
    logic [1:0] head_row_next;
    logic       head_started_next;
    logic       head_tick_next;
    logic       head_tick_now;

    always_comb begin
        head_beam_next = '0;
        for (int s = 0; s < 6; s++) begin
            if (slot[s]) begin
                head_beam_next = 3'((s + 2) % 6);
            end
        end
    end

    assign head_in_firing = active_keep && !start_keep;

    // head_frame_next against constants, taken from head_frame so that
    // the increment stays off these paths
    assign head_row_next     = head_frame[1:0] + 2'(slot[4]);
    assign head_started_next = slot[4] ? (head_frame >= -18'sd1) : (head_frame >= 18'sd0);
    assign head_tick_next    = slot[4] ? (head_frame >= 18'sd2) : (head_frame >= 18'sd3);
    assign head_tick_now     = slot[4] ? (head_frame >= 18'sd3) : (head_frame >= 18'sd4);

    // The keep attribute stops synthesis from merging the copies back
    // into one flop that would drive all four row groups.
    for (genvar r = 0; r < 4; r++) begin : g_copy
        (* keep *) logic       restart_copy;
        (* keep *) logic       frame_first_copy;
        (* keep *) logic       advance_copy;
        (* keep *) logic [2:0] head_beam_copy;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                restart_copy     <= 1'b1;
                frame_first_copy <= 1'b0;
                advance_copy     <= 1'b0;
                tick_now[r]      <= 1'b0;
                tick_next[r]     <= 1'b0;
                head_beam_copy   <= '0;
            end else begin
                restart_copy     <= !active_keep || start_keep;
                frame_first_copy <= slot[5];
                advance_copy     <= active_keep && head_started_next;
                tick_now[r]      <= head_in_firing && head_tick_now && (head_row_next == 2'(r));
                tick_next[r]     <= head_in_firing && head_tick_next && (head_row_next == 2'(r + 3));
                head_beam_copy   <= head_beam_next;
            end
        end

        assign restart[r]     = restart_copy;
        assign frame_first[r] = frame_first_copy;
        assign advance[r]     = advance_copy;
        assign head_beam[r]   = head_beam_copy;
    end

    // ------------------------------------------------------------------
    // Gate flags of the head beam
    // ------------------------------------------------------------------

    logic [15:0] head_open;
    logic [15:0] head_close;
    logic        head_steer;
    logic        head_open_now;
    logic        head_last;
    logic [1:0]  gate_line [GATE_DELAY];

    // gate of the beam at the head in the next cycle
    always_ff @(posedge clk) begin
        head_open  <= gate_open_frame[head_beam_next];
        head_close <= gate_close_frame[head_beam_next];
    end

    assign head_steer    = active && (head_frame >= 0) && (head_frame < $signed({2'b00, head_close}));
    assign head_open_now = active && (head_frame >= $signed({2'b00, head_open})) && (head_frame < $signed({2'b00, head_close}));
    assign head_last     = head_open_now && (head_frame + 18'sd1 == $signed({2'b00, head_close}));

    for (genvar r = 0; r < 4; r++) begin : g_steer
        (* keep *) logic steer_copy;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                steer_copy <= 1'b0;
            end else begin
                steer_copy <= head_steer;
            end
        end

        assign steer[r] = steer_copy;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int i = 0; i < GATE_DELAY; i++) begin
                gate_line[i] <= '0;
            end
        end else begin
            gate_line[0] <= {head_last, head_open_now};
            for (int i = 1; i < GATE_DELAY; i++) begin
                gate_line[i] <= gate_line[i-1];
            end
        end
    end

    assign gate_open = gate_line[GATE_DELAY-1][0];
    assign gate_last = gate_line[GATE_DELAY-1][1];

endmodule
