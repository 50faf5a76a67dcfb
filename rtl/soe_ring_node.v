module soe_ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rg_in_valid,
    input  wire [7:0]  rg_in_data,
    output reg         rg_out_valid,
    output reg  [7:0]  rg_out_data,
    output wire        wr_en,
    output wire [7:0]  wr_addr,
    output wire [31:0] wr_data,
    output wire [7:0]  rd_addr,
    input  wire [31:0] rd_data
);

    localparam OP_WRITE = 2'd0;
    localparam OP_READ = 2'd1;

    reg [2:0]  byte_index;
    reg        execute;
    reg        execute_read;
    reg [7:0]  address;
    reg [31:0] data;

    wire [1:0] operation = rg_in_data[7:6];
    wire [5:0] hop_count = rg_in_data[5:0];
    wire       request = (operation == OP_WRITE) || (operation == OP_READ);
    wire       header = rg_in_valid && (byte_index == 3'd0);
    wire       data_byte = rg_in_valid && (byte_index >= 3'd2);

    // frame position
    always @(posedge clk) begin
        if (!rst_n) begin
            byte_index <= 3'd0;
            execute <= 1'b0;
            execute_read <= 1'b0;
        end else if (!rg_in_valid || byte_index == 3'd5) begin
            byte_index <= 3'd0;
            execute <= 1'b0;
            execute_read <= 1'b0;
        end else begin
            byte_index <= byte_index + 3'd1;
            if (header) begin
                execute <= request && (hop_count == 6'd0);
                execute_read <= (operation == OP_READ) && (hop_count == 6'd0);
            end
        end
    end

    // address, read snapshot and write bytes
    always @(posedge clk) begin
        if (rg_in_valid && byte_index == 3'd1) begin
            address <= rg_in_data;
            data <= rd_data;
        end else if (data_byte) begin
            data <= {rg_in_data, data[31:8]};
        end
    end

    assign rd_addr = rg_in_data;
    assign wr_en = execute && !execute_read && rg_in_valid && (byte_index == 3'd5);
    assign wr_addr = address;
    assign wr_data = {rg_in_data, data[31:8]};

    // forward
    always @(posedge clk) begin
        if (!rst_n) begin
            rg_out_valid <= 1'b0;
        end else begin
            rg_out_valid <= rg_in_valid;
        end
    end

    always @(posedge clk) begin
        if (header && request && hop_count == 6'd0) begin
            rg_out_data <= {1'b1, operation[0], hop_count};
        end else if (header && request) begin
            rg_out_data <= {operation, hop_count - 6'd1};
        end else if (data_byte && execute_read) begin
            rg_out_data <= data[7:0];
        end else begin
            rg_out_data <= rg_in_data;
        end
    end

endmodule
