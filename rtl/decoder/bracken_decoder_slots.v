// ---------------------------------------------------------------------------
// bracken_decoder_slots.v  Slot table with positions and inverse locators
// ---------------------------------------------------------------------------

module bracken_decoder_slots (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         track_start,
    input  wire         header_valid,
    input  wire [2:0]   header_kind,
    input  wire [4:0]   header_slot,
    input  wire [9:0]   header_position,
    output reg  [31:0]  failed,
    output reg  [5:0]   failed_count,
    output wire [319:0] positions,
    output wire [319:0] inverse_locators
);

    localparam KIND_FAILED    = 3'd1;
    localparam KIND_RECOVERED = 3'd3;

    wire failed_header    = header_valid && (header_kind == KIND_FAILED);
    wire recovered_header = header_valid && (header_kind == KIND_RECOVERED);
    wire slot_in_use      = failed[header_slot];

    // -----------------------------------------------------------------------
    // Failed marks
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            failed       <= 32'd0;
            failed_count <= 6'd0;
        end else if (track_start) begin
            failed       <= 32'd0;
            failed_count <= 6'd0;
        end else if (failed_header && !slot_in_use) begin
            failed[header_slot] <= 1'b1;
            failed_count        <= failed_count + 6'd1;
        end else if (recovered_header && slot_in_use) begin
            failed[header_slot] <= 1'b0;
            failed_count        <= failed_count - 6'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Inverse locators
    // -----------------------------------------------------------------------

    // alpha^-p = alpha^(1023 - p), and 1023 - p is the bitwise complement of
    // p, so the inverse is alpha^(32 h) * alpha^l over the complement's halves.
    function [9:0] alpha_high;
        input [4:0] h;
        case (h)
            5'd0:    alpha_high = 10'h001;
            5'd1:    alpha_high = 10'h136;
            5'd2:    alpha_high = 10'h35d;
            5'd3:    alpha_high = 10'h265;
            5'd4:    alpha_high = 10'h227;
            5'd5:    alpha_high = 10'h140;
            5'd6:    alpha_high = 10'h12e;
            5'd7:    alpha_high = 10'h1bb;
            5'd8:    alpha_high = 10'h10e;
            5'd9:    alpha_high = 10'h33a;
            5'd10:   alpha_high = 10'h264;
            5'd11:   alpha_high = 10'h311;
            5'd12:   alpha_high = 10'h21d;
            5'd13:   alpha_high = 10'h34b;
            5'd14:   alpha_high = 10'h39c;
            5'd15:   alpha_high = 10'h04e;
            5'd16:   alpha_high = 10'h214;
            5'd17:   alpha_high = 10'h3df;
            5'd18:   alpha_high = 10'h21f;
            5'd19:   alpha_high = 10'h127;
            5'd20:   alpha_high = 10'h12f;
            5'd21:   alpha_high = 10'h08d;
            5'd22:   alpha_high = 10'h253;
            5'd23:   alpha_high = 10'h15f;
            5'd24:   alpha_high = 10'h043;
            5'd25:   alpha_high = 10'h251;
            5'd26:   alpha_high = 10'h333;
            5'd27:   alpha_high = 10'h2f0;
            5'd28:   alpha_high = 10'h292;
            5'd29:   alpha_high = 10'h374;
            5'd30:   alpha_high = 10'h070;
            default: alpha_high = 10'h0ce;
        endcase
    endfunction

    function [9:0] alpha_low;
        input [4:0] l;
        case (l)
            5'd0:    alpha_low = 10'h001;
            5'd1:    alpha_low = 10'h002;
            5'd2:    alpha_low = 10'h004;
            5'd3:    alpha_low = 10'h008;
            5'd4:    alpha_low = 10'h010;
            5'd5:    alpha_low = 10'h020;
            5'd6:    alpha_low = 10'h040;
            5'd7:    alpha_low = 10'h080;
            5'd8:    alpha_low = 10'h100;
            5'd9:    alpha_low = 10'h200;
            5'd10:   alpha_low = 10'h009;
            5'd11:   alpha_low = 10'h012;
            5'd12:   alpha_low = 10'h024;
            5'd13:   alpha_low = 10'h048;
            5'd14:   alpha_low = 10'h090;
            5'd15:   alpha_low = 10'h120;
            5'd16:   alpha_low = 10'h240;
            5'd17:   alpha_low = 10'h089;
            5'd18:   alpha_low = 10'h112;
            5'd19:   alpha_low = 10'h224;
            5'd20:   alpha_low = 10'h041;
            5'd21:   alpha_low = 10'h082;
            5'd22:   alpha_low = 10'h104;
            5'd23:   alpha_low = 10'h208;
            5'd24:   alpha_low = 10'h019;
            5'd25:   alpha_low = 10'h032;
            5'd26:   alpha_low = 10'h064;
            5'd27:   alpha_low = 10'h0c8;
            5'd28:   alpha_low = 10'h190;
            5'd29:   alpha_low = 10'h320;
            5'd30:   alpha_low = 10'h249;
            default: alpha_low = 10'h09b;
        endcase
    endfunction

    // Table lookup stage
    reg       factor_valid;
    reg [4:0] factor_slot;
    reg [9:0] factor_high;
    reg [9:0] factor_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            factor_valid <= 1'b0;
        end else begin
            factor_valid <= failed_header;
        end
    end

    always @(posedge clk) begin
        factor_slot <= header_slot;
        factor_high <= alpha_high(~header_position[9:5]);
        factor_low  <= alpha_low(~header_position[4:0]);
    end

    // Product stage
    wire [9:0] inverse;

    bracken_gf_multiply u_inverse_multiply (
        .a       (factor_high),
        .b       (factor_low),
        .product (inverse)
    );

    // -----------------------------------------------------------------------
    // Table entries
    // -----------------------------------------------------------------------

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : slot
            reg [9:0] position;
            reg [9:0] inverse_locator;

            always @(posedge clk) begin
                if (failed_header && (header_slot == g)) begin
                    position <= header_position;
                end
                if (factor_valid && (factor_slot == g)) begin
                    inverse_locator <= inverse;
                end
            end

            assign positions[10*g +: 10]        = position;
            assign inverse_locators[10*g +: 10] = inverse_locator;
        end
    endgenerate

endmodule
