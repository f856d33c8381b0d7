// Input scheduler

module input_scheduler (
    input  wire       clk,
    input  wire       reset,
    input  wire [7:0] queue_write,
    input  wire [7:0] row_mask,
    input  wire [7:0] xp_limit_next,
    input  wire [7:0] xp_credit,
    output wire [7:0] queue_full,
    output wire       read_enable,
    output reg  [6:0] read_address,
    output reg        credit_valid,
    output reg  [2:0] credit_queue,
    output reg        picked_valid,
    output reg  [2:0] picked_queue,
    output reg  [3:0] credit_errors
);

    wire [7:0] eligible;
    wire [7:0] credit_error;
    wire [7:0] masked;
    wire [7:0] request;
    wire [7:0] grant;
    reg  [7:0] priority_mask;
    wire [31:0] read_pointers;
    reg  [3:0] error_sum;
    integer    index;

    // Keep counts and pointers of each queue and crosspoint
    genvar queue;
    generate
        for (queue = 0; queue < 8; queue = queue + 1) begin : g_queue
            reg  [4:0] count;
            reg  [3:0] pointer;
            reg  [7:0] in_flight;
            reg        nonempty;
            reg        room;
            wire       credit_taken;
            wire [7:0] in_flight_base;
            wire [7:0] in_flight_raised;

            assign queue_full[queue] = count[4];
            assign eligible[queue] = nonempty && room && row_mask[queue];
            assign read_pointers[4*queue +: 4] = pointer;

            always @(posedge clk) begin
                if (reset)
                    count <= 5'd0;
                else if (queue_write[queue] && !grant[queue])
                    count <= count + 5'd1;
                else if (!queue_write[queue] && grant[queue])
                    count <= count - 5'd1;
            end

            always @(posedge clk) begin
                if (reset)
                    pointer <= 4'd0;
                else if (grant[queue])
                    pointer <= pointer + 4'd1;
            end

            // Drop a credit that would take the count below zero
            assign credit_taken = xp_credit[queue] && (in_flight != 8'd0);
            assign credit_error[queue] = xp_credit[queue] && (in_flight == 8'd0);
            assign in_flight_base = in_flight - {7'd0, credit_taken};
            assign in_flight_raised = in_flight_base + 8'd1;

            always @(posedge clk) begin
                if (reset)
                    in_flight <= 8'd0;
                else if (grant[queue])
                    in_flight <= in_flight_raised;
                else
                    in_flight <= in_flight_base;
            end

            // Register both eligibility terms for the next cycle, so that the pick starts from flip-flops
            // Room is taken against the limit's next value, so that a new limit applies to the next pick as a new
            // mask does.
            always @(posedge clk) begin
                if (reset)
                    nonempty <= 1'b0;
                else if (grant[queue])
                    nonempty <= (count[4:1] != 4'd0) || queue_write[queue];
                else
                    nonempty <= (count != 5'd0) || queue_write[queue];
            end

            always @(posedge clk) begin
                if (reset)
                    room <= 1'b1;
                else if (grant[queue])
                    room <= in_flight_raised < xp_limit_next;
                else
                    room <= in_flight_base < xp_limit_next;
            end
        end
    endgenerate

    // Pick round-robin, starting above the last grant
    assign masked = eligible & priority_mask;
    assign request = (masked != 8'd0) ? masked : eligible;
    assign grant = request & (~request + 8'd1);
    assign read_enable = (eligible != 8'd0);

    // Encode the grant into the head address of its queue
    always @(*) begin
        read_address = 7'd0;
        for (index = 0; index < 8; index = index + 1) begin
            read_address = read_address | ({7{grant[index]}} & {index[2:0], read_pointers[4*index +: 4]});
        end
    end

    always @(posedge clk) begin
        if (reset)
            priority_mask <= 8'hFF;
        else if (read_enable)
            priority_mask <= ~(grant | (grant - 8'd1));
    end

    // Register the row credit of the picked queue
    // The port copy sits at the west edge, and a second copy beside the row bus decodes the write enables.
    always @(posedge clk) begin
        if (reset) begin
            credit_valid <= 1'b0;
            credit_queue <= 3'd0;
        end else begin
            credit_valid <= read_enable;
            credit_queue <= read_address[6:4];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            picked_valid <= 1'b0;
            picked_queue <= 3'd0;
        end else begin
            picked_valid <= read_enable;
            picked_queue <= read_address[6:4];
        end
    end

    // Count crosspoint credit errors
    always @(*) begin
        error_sum = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            error_sum = error_sum + {3'd0, credit_error[index]};
        end
    end

    always @(posedge clk) begin
        if (reset)
            credit_errors <= 4'd0;
        else
            credit_errors <= error_sum;
    end

endmodule
