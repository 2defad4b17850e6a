// ---------------------------------------------------------------------------
// bracken_weights.v  Header queue, syndrome weights and slot table
// ---------------------------------------------------------------------------

module bracken_weights (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         track_start,
    input  wire         header_push,
    input  wire [2:0]   header_kind,
    input  wire [3:0]   header_sequence,
    input  wire [4:0]   header_slot,
    input  wire [9:0]   header_position,
    output wire         headers_crowded,

    input  wire         first_waiting,
    input  wire [3:0]   first_sequence,
    output wire         sector_ready,
    output reg  [2:0]   sector_kind,
    output reg  [4:0]   sector_slot,
    output reg          active_buffer,
    input  wire         sector_start,
    input  wire         flush,

    output reg  [159:0] weights0,
    output reg  [159:0] weights1,
    output reg  [319:0] locators,
    output reg  [31:0]  failed
);

    localparam KIND_FAILED    = 3'd1;
    localparam KIND_RECOVERED = 3'd3;
    localparam DEPTH          = 8;
    localparam CROWD_LEVEL    = 4'd3;

    // ------------------------------------------------------------------------
    // Header queue
    // ------------------------------------------------------------------------

    // Entry: {kind[2:0], sequence[3:0], slot[4:0], position[9:0]}
    reg [21:0] entry [0:DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  queued;

    wire [21:0] head       = entry[read_pointer];
    wire        head_valid = (queued != 4'd0);

    // ------------------------------------------------------------------------
    // Next sector
    // ------------------------------------------------------------------------

    reg       next_valid;
    reg [3:0] next_sequence;
    reg [9:0] next_position;
    reg       ready;

    // The top forwards only first symbols that match a queued record, so a
    // header that does not match the waiting one is stale.
    wire drop_next = first_waiting && next_valid && (next_sequence != first_sequence);
    wire latch     = !next_valid && head_valid;

    assign sector_ready = next_valid && ready && (next_sequence == first_sequence);

    wire [3:0] queued_next = queued + {3'd0, header_push} - {3'd0, latch};

    assign headers_crowded = (queued_next >= CROWD_LEVEL);

    // Storage and pointers
    always @(posedge clk)
        if (header_push)
            entry[write_pointer] <= {header_kind, header_sequence, header_slot, header_position};

    always @(posedge clk)
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queued        <= 4'd0;
        end else begin
            if (header_push)
                write_pointer <= write_pointer + 3'd1;

            if (latch)
                read_pointer <= read_pointer + 3'd1;

            queued <= queued_next;
        end

    // ------------------------------------------------------------------------
    // Weight sequence
    // ------------------------------------------------------------------------

    // alpha^p from one bit of p a cycle, then alpha^(i p) one a cycle into
    // the spare buffer: ready 27 cycles after the latch
    localparam PHASE_IDLE   = 2'd0;
    localparam PHASE_POWER  = 2'd1;
    localparam PHASE_WEIGHT = 2'd2;

    reg  [1:0] phase;
    reg  [3:0] step;
    reg  [9:0] power;
    reg  [9:0] locator;
    reg  [9:0] factor;
    wire [9:0] product;

    // alpha^(2^k) for bit k of p
    always @(*) begin
        case (step)
            4'd0:    factor = 10'h002;
            4'd1:    factor = 10'h004;
            4'd2:    factor = 10'h010;
            4'd3:    factor = 10'h100;
            4'd4:    factor = 10'h240;
            4'd5:    factor = 10'h136;
            4'd6:    factor = 10'h35d;
            4'd7:    factor = 10'h227;
            4'd8:    factor = 10'h10e;
            default: factor = 10'h214;
        endcase
    end

    // One multiplier for both phases
    bracken_gf_multiply u_multiply (
        .a       (power),
        .b       ((phase == PHASE_POWER) ? (next_position[step] ? factor : 10'h001) : locator),
        .product (product)
    );

    // A flush drops a stale header left here. The queue is empty by then,
    // as a header is latched as soon as the last sector starts.
    wire abort = flush || drop_next || sector_start;

    // Phase control
    always @(posedge clk)
        if (!rst_n) begin
            next_valid <= 1'b0;
            ready      <= 1'b0;
            phase      <= PHASE_IDLE;
        end else if (abort) begin
            next_valid <= 1'b0;
            ready      <= 1'b0;
            phase      <= PHASE_IDLE;
        end else if (latch) begin
            next_valid <= 1'b1;
            ready      <= 1'b0;
            phase      <= PHASE_POWER;
        end else begin
            case (phase)
                PHASE_POWER:
                    if (step == 4'd9)
                        phase <= PHASE_WEIGHT;
                PHASE_WEIGHT:
                    if (step == 4'd15) begin
                        phase <= PHASE_IDLE;
                        ready <= 1'b1;
                    end
                default: ;
            endcase
        end

    // Header fields and running power
    always @(posedge clk) begin
        if (latch) begin
            next_sequence <= head[18:15];
            next_position <= head[9:0];
            sector_kind   <= head[21:19];
            sector_slot   <= head[14:10];
            step          <= 4'd0;
            power         <= 10'h001;
        end else begin
            case (phase)
                PHASE_POWER: begin
                    power <= product;
                    step  <= (step == 4'd9) ? 4'd0 : step + 4'd1;
                end
                PHASE_WEIGHT: begin
                    if (step == 4'd0)
                        locator <= power;
                    else
                        power <= product;
                    step <= step + 4'd1;
                end
                default: ;
            endcase
        end
    end

    // Weight i + 1 of the spare buffer, written in step i
    wire [9:0] weight = (step == 4'd0) ? power : product;

    // Tables are written one entry at a time with constant indices.
    integer index;

    always @(posedge clk)
        for (index = 0; index < 16; index = index + 1)
            if (phase == PHASE_WEIGHT && step == index) begin
                if (active_buffer)
                    weights0[10 * index +: 10] <= weight;
                else
                    weights1[10 * index +: 10] <= weight;
            end

    // Buffer in use
    always @(posedge clk)
        if (!rst_n)
            active_buffer <= 1'b0;
        else if (sector_start)
            active_buffer <= !active_buffer;

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    // Locators and failed marks
    always @(posedge clk)
        for (index = 0; index < 32; index = index + 1)
            if (sector_start && sector_kind == KIND_FAILED && sector_slot == index)
                locators[10 * index +: 10] <= locator;

    always @(posedge clk)
        if (!rst_n || track_start)
            failed <= 32'd0;
        else if (sector_start && sector_kind == KIND_FAILED)
            failed[sector_slot] <= 1'b1;
        else if (sector_start && sector_kind == KIND_RECOVERED)
            failed[sector_slot] <= 1'b0;

endmodule
