module RM_IHPSG13_1P_64x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    localparam AW = 6;
    localparam DW = 64;
    localparam WORDS = 1 << AW;

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [AW-1:0] A_ADDR;
    input [DW-1:0] A_DIN;
    input A_DLY;
    output [DW-1:0] A_DOUT;
    input [DW-1:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [AW-1:0] A_BIST_ADDR;
    input [DW-1:0] A_BIST_DIN;
    input [DW-1:0] A_BIST_BM;

    reg [DW-1:0] memory [0:WORDS-1];
    reg [DW-1:0] dout;
    reg [DW-1:0] merged;
    reg bist_en_last;
    reg access_last;
    reg func_write_last;
    reg bist_write_last;
    reg [AW-1:0] func_addr_last;
    reg [AW-1:0] bist_addr_last;
    integer i;

    assign A_DOUT = dout;

    // input select
    wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [AW-1:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DW-1:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DW-1:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

    // requests on either pin set
    wire func_write = A_MEN & A_WEN;
    wire bist_write = A_BIST_MEN & A_BIST_WEN;
    wire func_access = A_MEN & (A_WEN | A_REN);
    wire bist_access = A_BIST_MEN & (A_BIST_WEN | A_BIST_REN);
    wire handover = A_BIST_EN !== bist_en_last;

    task corrupt;
        input [AW-1:0] where;
        begin
            if (^where === 1'bx) begin
                for (i = 0; i < WORDS; i = i + 1)
                    memory[i] <= {DW{1'bx}};
            end else begin
                memory[where] <= {DW{1'bx}};
            end
        end
    endtask

    initial begin
        bist_en_last = 1'bx;
        access_last = 1'b0;
        func_write_last = 1'b0;
        bist_write_last = 1'b0;
    end

    // Unknown controls, A_DLY other than 1, and any access on the edges
    // either side of a change of A_BIST_EN leave X in the output and in every
    // word that may have been written.
    always @(posedge clk) begin
        if (handover) begin
            if (func_access !== 1'b0 || bist_access !== 1'b0 || access_last)
                dout <= {DW{1'bx}};
            if (func_write !== 1'b0)
                corrupt(A_ADDR);
            if (bist_write !== 1'b0)
                corrupt(A_BIST_ADDR);
            if (func_write_last)
                corrupt(func_addr_last);
            if (bist_write_last)
                corrupt(bist_addr_last);
        end else if (A_DLY !== 1'b1) begin
            if (men !== 1'b0 && wen !== 1'b0)
                corrupt(addr);
            if (men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0))
                dout <= {DW{1'bx}};
        end else if (men === 1'b1) begin
            if (wen === 1'b1) begin
                merged = (memory[addr] & ~bm) | (din & bm);
                if (^addr === 1'bx)
                    corrupt(addr);
                else
                    memory[addr] <= merged;
                if (ren === 1'b1)
                    dout <= merged;
                else if (ren !== 1'b0)
                    dout <= {DW{1'bx}};
            end else if (wen === 1'b0) begin
                if (ren === 1'b1)
                    dout <= memory[addr];
                else if (ren !== 1'b0)
                    dout <= {DW{1'bx}};
            end else begin
                corrupt(addr);
                if (ren !== 1'b0)
                    dout <= {DW{1'bx}};
            end
        end else if (men !== 1'b0) begin
            if (wen !== 1'b0)
                corrupt(addr);
            if (wen !== 1'b0 || ren !== 1'b0)
                dout <= {DW{1'bx}};
        end

        bist_en_last <= A_BIST_EN;
        access_last <= func_access !== 1'b0 || bist_access !== 1'b0;
        func_write_last <= func_write !== 1'b0;
        bist_write_last <= bist_write !== 1'b0;
        func_addr_last <= A_ADDR;
        bist_addr_last <= A_BIST_ADDR;
    end

endmodule
