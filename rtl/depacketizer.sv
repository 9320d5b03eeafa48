// ============================================================================
// depacketizer.sv
// Audio sample extraction and history write queues
// ============================================================================

module depacketizer (
    input  logic           clk,
    input  logic           rx_rst_n,
    input  logic           test_mode,
    input  logic           fifo_valid,
    input  logic [9:0]     fifo_char,
    output logic           fifo_pop,
    input  logic           capture_partial,
    output logic [7:0]     wq_valid,
    output logic [8:0]     wq_addr [8],
    output logic [7:0]     wq_upper,
    output logic [31:0]    wq_data [8],
    input  logic [7:0]     wq_ack,
    output logic           frame_done,
    output logic           frame_late,
    output logic [15:0]    w_new,
    output logic [5:0]     chan_count,
    output logic [31:0]    chan_present,
    output logic           flush,
    input  logic           flush_req,
    input  logic           frame_running,
    output logic [191:0]   cs0_block,
    output logic [191:0]   cs1_block,
    output logic           bch_corrected_inc,
    output logic           bch_uncorrectable_inc,
    output logic           partial_inc,
    output logic           filled_inc
);

    // ------------------------------------------------------------------------
    // Packet assembly
    // ------------------------------------------------------------------------

    logic        packet_valid;
    logic        packet_release;
    logic [23:0] header;
    logic        header_ok;
    logic [1:0]  sub_select;
    logic [55:0] sub_data;
    logic        sub_ok;
    logic        assembler_overflow;
    logic        assembler_stray;

    pkt_assembler u_assembler (
        .clk               (clk),
        .rst_n             (rx_rst_n),
        .test_mode         (test_mode),
        .fifo_valid        (fifo_valid),
        .fifo_char         (fifo_char),
        .fifo_pop          (fifo_pop),
        .packet_valid      (packet_valid),
        .packet_release    (packet_release),
        .header            (header),
        .header_ok         (header_ok),
        .sub_select        (sub_select),
        .sub_data          (sub_data),
        .sub_ok            (sub_ok),
        .corrected_inc     (bch_corrected_inc),
        .uncorrectable_inc (bch_uncorrectable_inc),
        .overflow          (assembler_overflow),
        .stray_inc         (assembler_stray)
    );

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    localparam logic [7:0] TYPE_AUDIO    = 8'h02;
    localparam logic [7:0] TYPE_AUDIO_3D = 8'h0B;

    typedef enum logic [1:0] {
        FORMAT_NONE,
        FORMAT_LAYOUT0,
        FORMAT_LAYOUT1,
        FORMAT_3D
    } format_t;

    logic [7:0] header_type;
    logic [3:0] header_present;
    logic       header_layout;
    logic [3:0] header_flat;
    logic [3:0] header_block;
    format_t    audio_format;

    assign header_type    = header[7:0];
    assign header_present = header[11:8];
    assign header_layout  = header[12];
    assign header_flat    = header[19:16];
    assign header_block   = header[23:20];
    assign audio_format   = header_layout ? FORMAT_LAYOUT1 : FORMAT_LAYOUT0;

    // ------------------------------------------------------------------------
    // Write queues
    // ------------------------------------------------------------------------

    // Every sample of one cycle shares its group and frame index, so one
    // address serves all eight banks. The ring is 1,024 samples up to 8
    // channels, 512 up to 16 and 256 above.
    logic [1:0]  write_group;
    logic [1:0]  address_group;
    logic [15:0] write_index;
    logic [8:0]  write_addr;
    logic [7:0]  enqueue;
    logic [28:0] enqueue_word [8];
    logic [7:0]  queue_full;
    logic        queues_empty;

    always_comb begin
        if (chan_count <= 6'd8) begin
            write_addr = write_index[9:1];
        end else if (chan_count <= 6'd16) begin
            write_addr = {address_group[0], write_index[8:1]};
        end else begin
            write_addr = {address_group, write_index[7:1]};
        end
    end

    logic [2:0]  queue_count [8];
    logic [1:0]  queue_head [8];
    logic [1:0]  queue_tail [8];
    logic [38:0] queue_entry [8][4];

    for (genvar k = 0; k < 8; k++) begin : g_queue
        always_ff @(posedge clk or negedge rx_rst_n) begin
            if (!rx_rst_n) begin
                queue_count[k] <= 3'd0;
                queue_head[k]  <= 2'd0;
                queue_tail[k]  <= 2'd0;
            end else begin
                if (enqueue[k]) begin
                    queue_tail[k] <= queue_tail[k] + 2'd1;
                end
                if (wq_ack[k]) begin
                    queue_head[k] <= queue_head[k] + 2'd1;
                end
                queue_count[k] <= queue_count[k] + {2'd0, enqueue[k]} - {2'd0, wq_ack[k]};
                assert (!(enqueue[k] && queue_full[k]));
                assert (!(wq_ack[k] && !wq_valid[k]));
            end
        end

        for (genvar slot = 0; slot < 4; slot++) begin : g_entry
            logic        load;
            logic        entry_clk;
            logic [38:0] stored;

            assign load = enqueue[k] && (queue_tail[k] == 2'(slot));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored <= {write_addr, write_index[0], enqueue_word[k]};
            end

            assign queue_entry[k][slot] = stored;
        end

        assign queue_full[k] = queue_count[k][2];
        assign wq_valid[k]   = queue_count[k] != 3'd0;
        assign wq_addr[k]    = queue_entry[k][queue_head[k]][38:30];
        assign wq_upper[k]   = queue_entry[k][queue_head[k]][29];
        assign wq_data[k]    = {3'b000, queue_entry[k][queue_head[k]][28:0]};
    end

    assign queues_empty = !(|wq_valid);

    // ------------------------------------------------------------------------
    // Sample words
    // ------------------------------------------------------------------------

    // Word: [23:0] sample, [24] V, [25] U, [26] C, [27] P, [28] B. A flat
    // subpacket keeps only B, and a channel not carried is all zero.
    logic [1:0]  sub_index;
    logic [3:0]  beat_present;
    logic [3:0]  beat_flat;
    logic [3:0]  beat_block;
    logic        beat_carried;
    logic [28:0] first_word;
    logic [28:0] second_word;

    assign sub_select   = sub_index;
    assign beat_carried = beat_present[sub_index] && sub_ok;

    always_comb begin
        first_word  = 29'd0;
        second_word = 29'd0;
        if (beat_carried) begin
            first_word[28]  = beat_block[sub_index];
            second_word[28] = beat_block[sub_index];
            if (!beat_flat[sub_index]) begin
                first_word[27:0]  = {sub_data[51:48], sub_data[23:0]};
                second_word[27:0] = {sub_data[55:52], sub_data[47:24]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_SUB,
        STATE_FINISH,
        STATE_FILL
    } state_t;

    state_t      state;
    format_t     format;
    logic        beat_layout0;
    logic        complete_after;
    logic [2:0]  frame_packets;
    logic [2:0]  packet_count;
    logic        count_valid;
    logic        frame_open;
    logic        settling;
    logic        waiting_start;
    logic [1:0]  fill_group;
    logic        fill_release;
    logic [31:0] present_work;
    logic        extra_packet;
    logic [3:0]  fill_add;
    logic        fill_ready;
    logic        beat_ready;
    logic [7:0]  beat_banks;
    logic        start_settling;
    logic        frame_short;

    // A start packet measures the packet count of the sample before it. A
    // new count is a format change, and the frame it opens then closes only
    // at the next start.
    assign start_settling = count_valid ? packet_count != frame_packets : settling;
    assign frame_short    = frame_open && packet_count < frame_packets;

    // ------------------------------------------------------------------------
    // Format change and discard
    // ------------------------------------------------------------------------

    // A frame that started before a format change reads its window in the
    // old ring layout, where the new stream's first samples can land, and
    // after a packet-path reset the index starts again at 0. Audio packets
    // are therefore dropped from such a flush until that frame ends, the
    // packet that changes the format included once it has closed the frame
    // that it ends. The new stream is muted after the flush in any case until
    // its frames cover the whole window. A frame that started with no format reads no history.
    logic started;
    logic discarding;
    logic discard_held;
    logic format_change;
    logic discard;

    assign discard_held = frame_running && (discarding || !started);

    // A start that ends a short frame is decided again after the fill, and
    // the count is measured then, unless the frame is dropped
    always_comb begin
        format_change = 1'b0;
        if (state == STATE_IDLE && packet_valid && !packet_release && header_ok) begin
            if (header_type == TYPE_AUDIO) begin
                format_change = format != audio_format;
            end else if (header_type == TYPE_AUDIO_3D) begin
                format_change = format != FORMAT_3D
                             || (header_layout && count_valid && packet_count != frame_packets
                                 && !(frame_short && !discard_held));
            end
        end
    end

    assign discard = discard_held || (frame_running && format_change && format != FORMAT_NONE);

    always_ff @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            discarding <= 1'b0;
        end else begin
            discarding <= discard;
        end
    end

    // The two channels of subpacket n fall in banks 2n and 2n+1, or in
    // banks 0 and 1 for layout 0
    logic [1:0] beat_pair;

    assign beat_pair = beat_layout0 ? 2'd0 : sub_index;

    always_comb begin
        beat_banks = 8'd0;
        beat_banks[{beat_pair, 1'b0}] = 1'b1;
        beat_banks[{beat_pair, 1'b1}] = 1'b1;
    end

    assign beat_ready = !(|(beat_banks & queue_full));
    assign fill_ready = !(|queue_full);

    always_comb begin
        enqueue = 8'd0;
        for (int k = 0; k < 8; k++) begin
            enqueue_word[k] = 29'd0;
        end
        if (state == STATE_SUB && beat_ready) begin
            if (!beat_layout0 || beat_present[sub_index]) begin
                enqueue = beat_banks;
            end
            enqueue_word[{beat_pair, 1'b0}] = first_word;
            enqueue_word[{beat_pair, 1'b1}] = second_word;
        end else if (state == STATE_FILL && fill_ready) begin
            enqueue = 8'hFF;
        end
    end

    always_comb begin
        fill_add = 4'd0;
        if (|enqueue && state == STATE_FILL) begin
            fill_add = 4'd8;
        end else if (|enqueue && !beat_carried) begin
            fill_add = 4'd2;
        end
    end

    always_ff @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            state          <= STATE_IDLE;
            format         <= FORMAT_NONE;
            chan_count     <= 6'd0;
            beat_layout0   <= 1'b0;
            beat_present   <= 4'd0;
            beat_flat      <= 4'd0;
            beat_block     <= 4'd0;
            complete_after <= 1'b0;
            sub_index      <= 2'd0;
            write_group    <= 2'd0;
            frame_packets  <= 3'd4;
            packet_count   <= 3'd0;
            count_valid    <= 1'b0;
            frame_open     <= 1'b0;
            settling       <= 1'b0;
            waiting_start  <= 1'b1;
            fill_group     <= 2'd0;
            fill_release   <= 1'b0;
            present_work   <= 32'd0;
            packet_release <= 1'b0;
            extra_packet   <= 1'b0;
        end else begin
            packet_release <= 1'b0;
            extra_packet   <= 1'b0;

            case (state)

                // Header decision
                STATE_IDLE: begin
                    if (packet_valid && !packet_release) begin
                        beat_present <= header_present;
                        beat_flat    <= header_flat;
                        beat_block   <= header_block;
                        sub_index    <= 2'd0;

                        if (!header_ok) begin
                            // Lost packet: a running 3D frame is closed
                            // with zeros and the stream waits for a start.
                            // During a discard the frame is dropped instead.
                            if (format == FORMAT_3D) begin
                                waiting_start <= 1'b1;
                                count_valid   <= 1'b0;
                            end
                            if (format == FORMAT_3D && frame_short && !discard_held) begin
                                frame_open   <= 1'b0;
                                fill_group   <= packet_count[1:0];
                                fill_release <= 1'b1;
                                state        <= STATE_FILL;
                            end else begin
                                if (format == FORMAT_3D && frame_open) begin
                                    frame_open   <= 1'b0;
                                    present_work <= 32'd0;
                                end
                                packet_release <= 1'b1;
                            end

                        end else if (header_type == TYPE_AUDIO) begin
                            if (format != audio_format) begin
                                format       <= audio_format;
                                chan_count   <= header_layout ? 6'd8 : 6'd2;
                                frame_open   <= 1'b0;
                                present_work <= 32'd0;
                            end
                            beat_layout0   <= !header_layout;
                            complete_after <= header_layout;
                            write_group    <= 2'd0;
                            if (discard) begin
                                packet_release <= 1'b1;
                            end else begin
                                state <= STATE_SUB;
                            end

                        end else if (header_type == TYPE_AUDIO_3D) begin
                            beat_layout0 <= 1'b0;
                            if (format != FORMAT_3D) begin
                                // Enter 3D with the last packet count and
                                // decide this packet again next cycle
                                format        <= FORMAT_3D;
                                chan_count    <= {frame_packets, 3'b000};
                                settling      <= 1'b1;
                                count_valid   <= 1'b0;
                                frame_open    <= 1'b0;
                                waiting_start <= 1'b1;
                                present_work  <= 32'd0;

                            end else if (discard) begin
                                // Dropped: a start still measures the count,
                                // a frame left open is abandoned and the
                                // stream waits for a start after the discard
                                if (header_layout) begin
                                    settling <= start_settling;
                                    if (count_valid && packet_count != frame_packets) begin
                                        frame_packets <= packet_count;
                                        chan_count    <= {packet_count, 3'b000};
                                    end
                                end
                                frame_open     <= 1'b0;
                                present_work   <= 32'd0;
                                waiting_start  <= 1'b1;
                                count_valid    <= 1'b0;
                                packet_release <= 1'b1;

                            end else if (header_layout) begin
                                if (frame_short) begin
                                    // Close the running frame first, then
                                    // decide this packet again
                                    frame_open   <= 1'b0;
                                    fill_group   <= packet_count[1:0];
                                    fill_release <= 1'b0;
                                    state        <= STATE_FILL;
                                end else begin
                                    present_work <= 32'd0;
                                    settling <= start_settling;
                                    if (count_valid && packet_count != frame_packets) begin
                                        frame_packets <= packet_count;
                                        chan_count    <= {packet_count, 3'b000};
                                    end
                                    frame_open     <= 1'b1;
                                    waiting_start  <= 1'b0;
                                    packet_count   <= 3'd1;
                                    count_valid    <= 1'b1;
                                    write_group    <= 2'd0;
                                    complete_after <= !start_settling && frame_packets == 3'd1;
                                    state          <= STATE_SUB;
                                end

                            end else if (waiting_start) begin
                                packet_release <= 1'b1;

                            end else if (packet_count == 3'd4) begin
                                extra_packet   <= 1'b1;
                                packet_release <= 1'b1;

                            end else begin
                                packet_count   <= packet_count + 3'd1;
                                write_group    <= packet_count[1:0];
                                complete_after <= frame_open && !settling && packet_count + 3'd1 == frame_packets;
                                if (frame_open && packet_count < frame_packets) begin
                                    state <= STATE_SUB;
                                end else begin
                                    packet_release <= 1'b1;
                                end
                            end

                        end else begin
                            packet_release <= 1'b1;
                        end
                    end
                end

                // One subpacket a cycle, held while either bank is full
                STATE_SUB: begin
                    if (beat_ready) begin
                        if (!beat_layout0) begin
                            present_work[{write_group, sub_index, 1'b0}] <= beat_carried;
                            present_work[{write_group, sub_index, 1'b1}] <= beat_carried;
                        end
                        sub_index <= sub_index + 2'd1;
                        if (sub_index == 2'd3) begin
                            state <= STATE_FINISH;
                        end
                    end
                end

                STATE_FINISH: begin
                    if (complete_after) begin
                        frame_open   <= 1'b0;
                        present_work <= 32'd0;
                    end
                    packet_release <= 1'b1;
                    state          <= STATE_IDLE;
                end

                // Zero groups of a frame whose packets never came, one group
                // of eight channels a cycle
                default: begin
                    if (fill_ready) begin
                        fill_group <= fill_group + 2'd1;
                        if ({1'b0, fill_group} + 3'd1 == frame_packets) begin
                            present_work   <= 32'd0;
                            packet_release <= fill_release;
                            state          <= STATE_IDLE;
                        end
                    end
                end

            endcase
        end
    end

    // Fill groups are addressed by their own counter
    assign address_group = state == STATE_FILL ? fill_group : write_group;

    // ------------------------------------------------------------------------
    // Write index
    // ------------------------------------------------------------------------

    // The index advances by one as each frame closes, in the cases below
    logic index_advance;
    logic index_clk;

    always_comb begin
        case (state)
            STATE_IDLE: begin
                index_advance = packet_valid && !packet_release && !discard_held
                             && format == FORMAT_3D && frame_open && !frame_short
                             && (!header_ok || (header_type == TYPE_AUDIO_3D && header_layout));
            end
            STATE_SUB: begin
                index_advance = beat_ready && beat_layout0 && beat_present[sub_index];
            end
            STATE_FINISH: begin
                index_advance = complete_after;
            end
            default: begin
                index_advance = fill_ready && ({1'b0, fill_group} + 3'd1 == frame_packets);
            end
        endcase
    end

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (index_advance || !rx_rst_n),
        .test_enable (test_mode),
        .gated_clk   (index_clk)
    );

    // A frame closed by a later packet, or zero-filled, is late. Its close
    // can lag its own packets by up to one frame period.
    logic       close_late;
    logic [3:0] late_frames;

    assign close_late = state == STATE_IDLE || state == STATE_FILL;

    // chan_present is latched as each frame closes, with the index
    always_ff @(posedge index_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            write_index  <= 16'd0;
            chan_present <= 32'd0;
            late_frames  <= 4'd0;
        end else begin
            write_index                   <= write_index + 16'd1;
            late_frames[write_index[1:0]] <= close_late;
            if (state == STATE_SUB) begin
                chan_present <= {30'd0, beat_carried, beat_carried};
            end else begin
                chan_present <= present_work;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame completion
    // ------------------------------------------------------------------------

    // A frame is reported once every queue has drained behind it. Queues
    // empty within a few cycles of each packet, so frames that complete
    // together are reported on consecutive cycles.
    logic        frame_pending;
    logic [15:0] report_index;

    assign report_index  = w_new + 16'd1;
    assign frame_pending = report_index != write_index;

    logic newest_clk;

    // The late flags cover four frames closed and not yet reported
    always_ff @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            frame_done <= 1'b0;
        end else begin
            frame_done <= queues_empty && frame_pending;
            assert (!(index_advance && 16'(write_index - w_new) > 16'd4));
        end
    end

    clock_gate u_newest_gate (
        .clk         (clk),
        .enable      ((queues_empty && frame_pending) || !rx_rst_n),
        .test_enable (test_mode),
        .gated_clk   (newest_clk)
    );

    always_ff @(posedge newest_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            w_new      <= 16'hFFFF;
            frame_late <= 1'b0;
        end else begin
            w_new      <= report_index;
            frame_late <= late_frames[report_index[1:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    // The first cycle after reset flushes too, which covers the release of
    // the packet-path reset. A format change flushes in the cycle in which
    // the new channel count appears.
    always_ff @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            started <= 1'b0;
            flush   <= 1'b0;
        end else begin
            started <= 1'b1;
            flush   <= format_change || flush_req || !started;
        end
    end

    // ------------------------------------------------------------------------
    // Channel status
    // ------------------------------------------------------------------------

    // Channels 0 and 1 are written in banks 0 and 1 with group 0. Each
    // written word shifts its C bit in, and B restarts the block.
    for (genvar x = 0; x < 2; x++) begin : g_status
        logic         status_write;
        logic         status_c;
        logic         status_b;
        logic         shift_load;
        logic         block_load;
        logic         shift_clk;
        logic         block_clk;
        logic         collecting;
        logic [7:0]   status_count;
        logic [190:0] status_shift;
        logic [191:0] status_block;

        assign status_write = enqueue[x] && address_group == 2'd0;
        assign status_c     = enqueue_word[x][26];
        assign status_b     = enqueue_word[x][28];
        assign shift_load   = status_write && (status_b || collecting);
        assign block_load   = shift_load && !status_b && status_count == 8'd191;

        // Clock gates also open while the reset is asserted, so that a simulator
        // applies the reset values behind them even when the reset starts low.
        clock_gate u_shift_gate (
            .clk         (clk),
            .enable      (shift_load || !rx_rst_n),
            .test_enable (test_mode),
            .gated_clk   (shift_clk)
        );

        clock_gate u_block_gate (
            .clk         (clk),
            .enable      (block_load || !rx_rst_n),
            .test_enable (test_mode),
            .gated_clk   (block_clk)
        );

        always_ff @(posedge shift_clk or negedge rx_rst_n) begin
            if (!rx_rst_n) begin
                collecting   <= 1'b0;
                status_count <= 8'd0;
                status_shift <= 191'd0;
            end else begin
                status_shift <= {status_c, status_shift[190:1]};
                if (status_b) begin
                    collecting   <= 1'b1;
                    status_count <= 8'd1;
                end else if (status_count == 8'd191) begin
                    collecting <= 1'b0;
                end else begin
                    status_count <= status_count + 8'd1;
                end
            end
        end

        always_ff @(posedge block_clk or negedge rx_rst_n) begin
            if (!rx_rst_n) begin
                status_block <= 192'd0;
            end else begin
                status_block <= {status_c, status_shift};
            end
        end
    end

    assign cs0_block = g_status[0].status_block;
    assign cs1_block = g_status[1].status_block;

    // ------------------------------------------------------------------------
    // Count pulses
    // ------------------------------------------------------------------------

    // Several events can land in one cycle, so they wait in small counters
    // and leave one a cycle.
    logic [7:0] filled_pending;
    logic [3:0] partial_pending;
    logic [3:0] partial_add;

    assign partial_add = {3'd0, capture_partial} + {3'd0, assembler_overflow} + {3'd0, assembler_stray}
                       + {3'd0, extra_packet};
    assign filled_inc  = filled_pending != 8'd0;
    assign partial_inc = partial_pending != 4'd0;

    // Filled samples are counted a cycle late, which keeps the subpacket
    // decode off the counter's carry chain.
    logic [3:0] fill_add_q;

    always_ff @(posedge clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            fill_add_q      <= 4'd0;
            filled_pending  <= 8'd0;
            partial_pending <= 4'd0;
        end else begin
            fill_add_q      <= fill_add;
            filled_pending  <= filled_pending + {4'd0, fill_add_q} - {7'd0, filled_inc};
            partial_pending <= partial_pending + partial_add - {3'd0, partial_inc};
        end
    end

endmodule
