// ---------------------------------------------------------------------------
// fakeram_256x128.v  Behavioural model of the 256x128 SRAM macro
// ---------------------------------------------------------------------------

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    // A write returns the old word; a cycle without ce_in leaves the output
    // unknown, as the macro's own model does.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
