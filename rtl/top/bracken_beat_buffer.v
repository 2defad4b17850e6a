// ---------------------------------------------------------------------------
// bracken_beat_buffer.v  Sector-in pin register and skid entries
// ---------------------------------------------------------------------------

module bracken_beat_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        si_valid,
    output reg         si_ready,
    input  wire [63:0] si_data,
    input  wire        open,
    input  wire        take,
    output wire        head_valid,
    output wire [63:0] head_data
);

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------

    reg        pin_valid;
    reg [63:0] pin_data;

    wire accepted = si_valid && si_ready;

    always @(posedge clk)
        pin_data <= si_data;

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------

    // Two entries in a ring, older than the pin register. The pin beat is
    // copied into the free entry every cycle and kept only if it was not
    // taken, so the take decision steers pointers and never the data.
    reg  [63:0] skid_data [0:1];
    reg         skid_read;
    reg         skid_write;
    reg  [1:0]  skid_count;

    wire        from_skid = (skid_count != 2'd0);
    wire        take_skid = take && from_skid;
    wire        take_pin  = take && !from_skid;
    wire        move      = pin_valid && !take_pin;
    wire [1:0]  skid_next = skid_count - {1'b0, take_skid} + {1'b0, move};

    assign head_valid = from_skid || pin_valid;
    assign head_data  = from_skid ? skid_data[skid_read] : pin_data;

    always @(posedge clk)
        if (pin_valid)
            skid_data[skid_write] <= pin_data;

    // ------------------------------------------------------------------------
    // Pointers and flow control
    // ------------------------------------------------------------------------

    // Ready is given only while the pin register and the skid entries can
    // absorb one more beat without any being taken. Both outcomes of the
    // take are formed ahead, so the late take only selects.
    wire [1:0] skid_if_taken = skid_count - {1'b0, from_skid} + {1'b0, pin_valid && from_skid};
    wire [1:0] skid_if_kept  = skid_count + {1'b0, pin_valid};
    wire       room_if_taken = ({1'b0, skid_if_taken} + {2'b00, accepted} <= 3'd1);
    wire       room_if_kept  = ({1'b0, skid_if_kept} + {2'b00, accepted} <= 3'd1);

    always @(posedge clk)
        if (!rst_n) begin
            pin_valid  <= 1'b0;
            skid_read  <= 1'b0;
            skid_write <= 1'b0;
            skid_count <= 2'd0;
            si_ready   <= 1'b0;
        end else begin
            pin_valid  <= accepted;
            skid_read  <= skid_read ^ take_skid;
            skid_write <= skid_write ^ move;
            skid_count <= skid_next;
            si_ready   <= open && (take ? room_if_taken : room_if_kept);
        end

endmodule
