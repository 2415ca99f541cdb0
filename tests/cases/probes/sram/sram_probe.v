module sram_probe (
    input         clk,
    input  [7:0]  addr,
    input         men,
    input         wen,
    input         ren,
    input  [15:0] din_reg,
    input  [15:0] din_port,
    output [31:0] dout
);

    reg [7:0]  addr_q;
    reg        men_q, wen_q, ren_q;
    reg [15:0] din_q;
    reg [31:0] dout_q;
    wire [31:0] ram_dout;

    always @(posedge clk) begin
        addr_q <= addr;
        men_q  <= men;
        wen_q  <= wen;
        ren_q  <= ren;
        din_q  <= din_reg;
        dout_q <= ram_dout;
    end

    assign dout = dout_q;

    // din_port goes straight to the macro, so those nets start at block inputs
    RM_IHPSG13_1P_256x32_c2_bm_bist ram (
        .A_CLK(clk),
        .A_MEN(men_q),
        .A_WEN(wen_q),
        .A_REN(ren_q),
        .A_ADDR(addr_q),
        .A_DIN({din_port, din_q}),
        .A_DLY(1'b1),
        .A_DOUT(ram_dout),
        .A_BM(32'hffffffff),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'h00),
        .A_BIST_DIN(32'h00000000),
        .A_BIST_BM(32'h00000000)
    );

endmodule
