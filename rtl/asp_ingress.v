// Ingress: the west-edge skid register, meshlet admission and section framing.
// Vectors land in a head register with one skid entry behind it, so ing_ready
// can be registered. Vertex and attribute counters mark section boundaries
// (vertex 0 and 128) and the last vector of each attribute and of the meshlet
// as vectors move into the output register, where the first vector of a
// meshlet waits until commit admits its tag.
module asp_ingress (
    input          clk,
    input          rst,
    input          scan_en,
    input          ing_valid,
    output         ing_ready,
    input  [255:0] ing_data,
    input  [7:0]   ing_meshlet,
    input  [3:0]   ing_attr,
    input          ing_last_vertex,
    input          ing_last_attr,
    output [7:0]   adm_tag,
    input          adm_ok,
    output [7:0]   adm_next_tag,
    input          adm_next_ok,
    output         adm_take,
    output         sect_valid,
    output         sect_wake,
    input          sect_ready,
    output [7:0]   sect_tag,
    output [3:0]   sect_attr,
    output [7:0]   sect_first,
    output [6:0]   sect_count_m1,
    output         sect_last,
    output         lane_valid,
    input          lane_ready,
    output [255:0] lane_data,
    output         lane_first,
    output         lane_last,
    output         busy
);

    // Edge registers
    reg         ready;
    reg         head_valid;
    reg [255:0] head_data;
    reg [7:0]   head_meshlet;
    reg [3:0]   head_attr;
    reg         head_last_vertex;
    reg         head_last_attr;
    reg         skid_valid;
    reg [255:0] skid_data;
    reg [7:0]   skid_meshlet;
    reg [3:0]   skid_attr;
    reg         skid_last_vertex;
    reg         skid_last_attr;

    // Framing state
    reg         in_meshlet;
    reg [7:0]   vertex;
    reg [3:0]   attr_count;
    reg [7:0]   meshlet_tag;
    reg [3:0]   attr_index;

    // Output register
    reg         out_valid;
    reg [255:0] out_data;
    reg         out_first;
    reg         out_last;
    reg [7:0]   out_tag;
    reg [3:0]   out_attr;
    reg         out_high;
    reg [6:0]   out_count_m1;
    reg         out_chunk_last;
    reg         out_open;
    reg         out_fresh;
    reg         hold_tag;

    // Admission
    // Commit answers a cycle after it is asked, so it is asked about the tag
    // in the output register and the tag in the head register, and the answer
    // for the head counts when the head has just moved into the output
    // register. Commit marks a tag in flight two cycles after adm_take, so a
    // meshlet right behind one with the same tag is held for the first of
    // them, and commit's own answer covers the second.
    wire adm_answer = out_fresh ? adm_next_ok : adm_ok;
    wire out_admit = ~out_open | (adm_answer & ~hold_tag);
    wire out_take = out_valid & out_admit & lane_ready & (~out_last | sect_ready);
    wire out_room = ~out_valid | out_take;
    wire pop = head_valid & out_room;
    wire push = ing_valid & ready;

    assign adm_tag      = out_tag;
    assign adm_next_tag = head_meshlet;
    assign adm_take     = out_take & out_open;

    always @(posedge clk) begin
        if (rst) begin
            out_fresh <= 1'b0;
            hold_tag  <= 1'b0;
        end else begin
            out_fresh <= out_room;
            hold_tag  <= adm_take & (head_meshlet == out_tag);
        end
    end

    // Skid register
    wire skid_valid_next = skid_valid ? ~pop : (push & head_valid & ~pop);

    always @(posedge clk) begin
        if (rst) begin
            ready      <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready      <= ~skid_valid_next;
            skid_valid <= skid_valid_next;
            if (pop | ~head_valid)
                head_valid <= skid_valid | push;
        end
    end

    always @(posedge clk) begin
        if (pop | ~head_valid) begin
            if (skid_valid) begin
                head_data        <= skid_data;
                head_meshlet     <= skid_meshlet;
                head_attr        <= skid_attr;
                head_last_vertex <= skid_last_vertex;
                head_last_attr   <= skid_last_attr;
            end else begin
                head_data        <= ing_data;
                head_meshlet     <= ing_meshlet;
                head_attr        <= ing_attr;
                head_last_vertex <= ing_last_vertex;
                head_last_attr   <= ing_last_attr;
            end
        end
    end

    always @(posedge clk) begin
        if (~skid_valid) begin
            skid_data        <= ing_data;
            skid_meshlet     <= ing_meshlet;
            skid_attr        <= ing_attr;
            skid_last_vertex <= ing_last_vertex;
            skid_last_attr   <= ing_last_attr;
        end
    end

    // Framing of the head vector
    // Vertex 255 and the 16th attribute end their run even without the flags.
    wire       attr_start = vertex == 8'd0;
    wire [7:0] tag_now = in_meshlet ? meshlet_tag : head_meshlet;
    wire [3:0] attr_now = attr_start ? head_attr : attr_index;
    wire       last_vertex = head_last_vertex | (vertex == 8'd255);
    wire       last_attr = head_last_attr | (attr_count == 4'd15);
    wire       meshlet_end = last_vertex & last_attr;
    wire       section_start = vertex[6:0] == 7'd0;
    wire       section_end = last_vertex | (vertex[6:0] == 7'd127);

    always @(posedge clk) begin
        if (rst) begin
            in_meshlet <= 1'b0;
            vertex     <= 8'd0;
            attr_count <= 4'd0;
        end else if (pop) begin
            in_meshlet <= ~meshlet_end;
            vertex     <= last_vertex ? 8'd0 : vertex + 8'd1;
            if (last_vertex)
                attr_count <= meshlet_end ? 4'd0 : attr_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            meshlet_tag <= tag_now;
            attr_index  <= attr_now;
        end
    end

    // Lane and section outputs
    // The last and open flags sit on the free clock with the valid bit,
    // because they feed the enable of the gate that clocks the rest of the
    // register.
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (out_room)
            out_valid <= pop;
    end

    always @(posedge clk) begin
        if (out_room) begin
            out_last <= section_end;
            out_open <= ~in_meshlet;
        end
    end

    // The output register loads through a clock gate rather than hold
    // multiplexers. The gate opens only when a vector moves in: an empty
    // register has room in every cycle, and with out_room as the enable the
    // gate ran through the whole idle window.
    wire out_clk;

    asp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data       <= head_data;
        out_first      <= section_start;
        out_tag        <= tag_now;
        out_attr       <= attr_now;
        out_high       <= vertex[7];
        out_count_m1   <= vertex[6:0];
        out_chunk_last <= meshlet_end;
    end

    // The section descriptor goes with its last vector, so each side of that
    // transfer is offered only when the other side is ready.
    assign lane_valid    = out_valid & out_admit & (~out_last | sect_ready);
    assign lane_data     = out_data;
    assign lane_first    = out_first;
    assign lane_last     = out_last;
    assign sect_valid    = out_valid & out_admit & out_last & lane_ready;
    assign sect_wake     = out_valid & out_last;
    assign sect_tag      = out_tag;
    assign sect_attr     = out_attr;
    assign sect_first    = {out_high, 7'd0};
    assign sect_count_m1 = out_count_m1;
    assign sect_last     = out_chunk_last;

    assign ing_ready = ready;
    assign busy      = out_valid | head_valid | skid_valid;

endmodule
