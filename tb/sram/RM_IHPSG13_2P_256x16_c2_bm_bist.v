/* verilator lint_off MULTIDRIVEN */
module RM_IHPSG13_2P_256x16_c2_bm_bist (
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
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    localparam AW = 8;
    localparam DW = 16;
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
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [AW-1:0] B_ADDR;
    input [DW-1:0] B_DIN;
    input B_DLY;
    output [DW-1:0] B_DOUT;
    input [DW-1:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [AW-1:0] B_BIST_ADDR;
    input [DW-1:0] B_BIST_DIN;
    input [DW-1:0] B_BIST_BM;

    reg [DW-1:0] memory [0:WORDS-1];
    integer i;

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

    // Both ports keep a record of their last access, and the records are
    // compared at the next falling edge, once both edges of a time step have
    // been processed, so that the order of the two always blocks does not
    // matter. Edges of unrelated clocks never coincide, so those accesses see
    // the memory as it is.
    realtime a_time;
    realtime b_time;
    reg a_read_q;
    reg b_read_q;
    reg a_write_q;
    reg b_write_q;
    reg a_valid;
    reg b_valid;
    reg a_read;
    reg b_read;
    reg a_write;
    reg b_write;
    reg [AW-1:0] a_addr_rec;
    reg [AW-1:0] b_addr_rec;

    initial begin
        a_valid = 1'b0;
        b_valid = 1'b0;
    end

    // port A input select
    reg [DW-1:0] a_dout;
    reg [DW-1:0] a_merged;
    reg a_bist_en_last;
    reg a_access_last;
    reg a_func_write_last;
    reg a_bist_write_last;
    reg [AW-1:0] a_func_addr_last;
    reg [AW-1:0] a_bist_addr_last;

    assign A_DOUT = a_dout;

    wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [AW-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [DW-1:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [DW-1:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

    wire a_func_write = A_MEN & A_WEN;
    wire a_bist_write = A_BIST_MEN & A_BIST_WEN;
    wire a_func_access = A_MEN & (A_WEN | A_REN);
    wire a_bist_access = A_BIST_MEN & (A_BIST_WEN | A_BIST_REN);
    wire a_handover = A_BIST_EN !== a_bist_en_last;

    initial begin
        a_bist_en_last = 1'bx;
        a_access_last = 1'b0;
        a_func_write_last = 1'b0;
        a_bist_write_last = 1'b0;
    end

    // port B input select
    reg [DW-1:0] b_dout;
    reg [DW-1:0] b_merged;
    reg b_bist_en_last;
    reg b_access_last;
    reg b_func_write_last;
    reg b_bist_write_last;
    reg [AW-1:0] b_func_addr_last;
    reg [AW-1:0] b_bist_addr_last;

    assign B_DOUT = b_dout;

    wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [AW-1:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [DW-1:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [DW-1:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

    wire b_func_write = B_MEN & B_WEN;
    wire b_bist_write = B_BIST_MEN & B_BIST_WEN;
    wire b_func_access = B_MEN & (B_WEN | B_REN);
    wire b_bist_access = B_BIST_MEN & (B_BIST_WEN | B_BIST_REN);
    wire b_handover = B_BIST_EN !== b_bist_en_last;

    initial begin
        b_bist_en_last = 1'bx;
        b_access_last = 1'b0;
        b_func_write_last = 1'b0;
        b_bist_write_last = 1'b0;
    end

    // Unknown controls, DLY other than 1, and any access on the edges either
    // side of a change of BIST_EN leave X in the output and in every word that
    // may have been written.
    always @(posedge a_clk) begin
        a_read = 1'b0;
        a_write = 1'b0;
        if (a_handover) begin
            if (a_func_access !== 1'b0 || a_bist_access !== 1'b0 || a_access_last)
                a_dout <= {DW{1'bx}};
            if (a_func_write !== 1'b0)
                corrupt(A_ADDR);
            if (a_bist_write !== 1'b0)
                corrupt(A_BIST_ADDR);
            if (a_func_write_last)
                corrupt(a_func_addr_last);
            if (a_bist_write_last)
                corrupt(a_bist_addr_last);
        end else if (A_DLY !== 1'b1) begin
            if (a_men !== 1'b0 && a_wen !== 1'b0)
                corrupt(a_addr);
            if (a_men !== 1'b0 && (a_wen !== 1'b0 || a_ren !== 1'b0))
                a_dout <= {DW{1'bx}};
        end else if (a_men === 1'b1) begin
            if (a_wen === 1'b1) begin
                a_merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
                a_write = 1'b1;
                if (^a_addr === 1'bx)
                    corrupt(a_addr);
                else
                    memory[a_addr] <= a_merged;
                if (a_ren === 1'b1) begin
                    a_dout <= a_merged;
                    a_read = 1'b1;
                end else if (a_ren !== 1'b0) begin
                    a_dout <= {DW{1'bx}};
                end
            end else if (a_wen === 1'b0) begin
                if (a_ren === 1'b1) begin
                    a_dout <= memory[a_addr];
                    a_read = 1'b1;
                end else if (a_ren !== 1'b0) begin
                    a_dout <= {DW{1'bx}};
                end
            end else begin
                corrupt(a_addr);
                if (a_ren !== 1'b0)
                    a_dout <= {DW{1'bx}};
            end
        end else if (a_men !== 1'b0) begin
            if (a_wen !== 1'b0)
                corrupt(a_addr);
            if (a_wen !== 1'b0 || a_ren !== 1'b0)
                a_dout <= {DW{1'bx}};
        end

        a_valid <= a_read || a_write;
        a_read_q <= a_read;
        a_write_q <= a_write;
        a_time <= $realtime;
        a_addr_rec <= a_addr;

        a_bist_en_last <= A_BIST_EN;
        a_access_last <= a_func_access !== 1'b0 || a_bist_access !== 1'b0;
        a_func_write_last <= a_func_write !== 1'b0;
        a_bist_write_last <= a_bist_write !== 1'b0;
        a_func_addr_last <= A_ADDR;
        a_bist_addr_last <= A_BIST_ADDR;
    end

    always @(posedge b_clk) begin
        b_read = 1'b0;
        b_write = 1'b0;
        if (b_handover) begin
            if (b_func_access !== 1'b0 || b_bist_access !== 1'b0 || b_access_last)
                b_dout <= {DW{1'bx}};
            if (b_func_write !== 1'b0)
                corrupt(B_ADDR);
            if (b_bist_write !== 1'b0)
                corrupt(B_BIST_ADDR);
            if (b_func_write_last)
                corrupt(b_func_addr_last);
            if (b_bist_write_last)
                corrupt(b_bist_addr_last);
        end else if (B_DLY !== 1'b1) begin
            if (b_men !== 1'b0 && b_wen !== 1'b0)
                corrupt(b_addr);
            if (b_men !== 1'b0 && (b_wen !== 1'b0 || b_ren !== 1'b0))
                b_dout <= {DW{1'bx}};
        end else if (b_men === 1'b1) begin
            if (b_wen === 1'b1) begin
                b_merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
                b_write = 1'b1;
                if (^b_addr === 1'bx)
                    corrupt(b_addr);
                else
                    memory[b_addr] <= b_merged;
                if (b_ren === 1'b1) begin
                    b_dout <= b_merged;
                    b_read = 1'b1;
                end else if (b_ren !== 1'b0) begin
                    b_dout <= {DW{1'bx}};
                end
            end else if (b_wen === 1'b0) begin
                if (b_ren === 1'b1) begin
                    b_dout <= memory[b_addr];
                    b_read = 1'b1;
                end else if (b_ren !== 1'b0) begin
                    b_dout <= {DW{1'bx}};
                end
            end else begin
                corrupt(b_addr);
                if (b_ren !== 1'b0)
                    b_dout <= {DW{1'bx}};
            end
        end else if (b_men !== 1'b0) begin
            if (b_wen !== 1'b0)
                corrupt(b_addr);
            if (b_wen !== 1'b0 || b_ren !== 1'b0)
                b_dout <= {DW{1'bx}};
        end

        b_valid <= b_read || b_write;
        b_read_q <= b_read;
        b_write_q <= b_write;
        b_time <= $realtime;
        b_addr_rec <= b_addr;

        b_bist_en_last <= B_BIST_EN;
        b_access_last <= b_func_access !== 1'b0 || b_bist_access !== 1'b0;
        b_func_write_last <= b_func_write !== 1'b0;
        b_bist_write_last <= b_bist_write !== 1'b0;
        b_func_addr_last <= B_ADDR;
        b_bist_addr_last <= B_BIST_ADDR;
    end

    // collision of the two ports at one edge and address
    always @(negedge a_clk or negedge b_clk) begin
        if (a_valid && b_valid && a_time == b_time && a_addr_rec == b_addr_rec) begin
            if (a_write_q && b_write_q)
                corrupt(a_addr_rec);
            if (a_write_q && b_read_q)
                b_dout <= {DW{1'bx}};
            if (b_write_q && a_read_q)
                a_dout <= {DW{1'bx}};
        end
    end

endmodule
/* verilator lint_on MULTIDRIVEN */
