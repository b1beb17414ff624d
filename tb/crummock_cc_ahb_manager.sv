module crummock_cc_ahb_manager (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        ahb_hsel,
    output logic [7:0]  ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    output logic        ahb_hready,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    input  logic [31:0] ahb_hrdata
);

    localparam bit [1:0] IDLE = 2'b00;
    localparam bit [1:0] NONSEQ = 2'b10;

    int  errors = 0;
    int  transfers = 0;
    bit  checking = 0;
    int  wait_limit = 64;
    bit  other_waiting = 0;

    // the bus ready is this subordinate's own, except while another subordinate holds a data phase
    assign ahb_hready = other_waiting ? 1'b0 : ahb_hreadyout;

    initial begin
        ahb_hsel = 0;
        ahb_haddr = 0;
        ahb_htrans = IDLE;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 0;
    end

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %t ahb: %s", $time, message);
    endfunction

    // outputs change on the falling edge and inputs are read there, half a cycle clear of the subordinate's edge
    always @(negedge hclk) begin
        if (checking && hresetn) begin
            if (ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout is not 1");
            if (ahb_hresp !== 1'b0)
                fail("ahb_hresp is not OKAY");
        end
    end

    task automatic transfer(input bit select, input bit [1:0] trans, input bit write, input bit [7:0] addr,
                            input bit [2:0] size, input bit [31:0] wdata, output bit [31:0] rdata,
                            input bit aligned = 0);
        int waited;
        if (!aligned)
            @(negedge hclk);
        ahb_hsel = select;
        ahb_haddr = addr;
        ahb_htrans = trans;
        ahb_hwrite = write;
        ahb_hsize = size;

        // address phase
        waited = 0;
        while (!ahb_hready && waited < wait_limit) begin
            @(negedge hclk);
            waited++;
        end
        @(negedge hclk);
        ahb_hsel = 0;
        ahb_htrans = IDLE;
        ahb_hwrite = 0;
        ahb_hwdata = wdata;

        // data phase
        while (!ahb_hready && waited < wait_limit) begin
            @(negedge hclk);
            waited++;
        end
        if (waited >= wait_limit)
            fail($sformatf("transfer to %02h waited more than %0d cycles", addr, wait_limit));
        rdata = ahb_hrdata;
        transfers++;
    endtask

    task automatic write(input bit [7:0] addr, input bit [31:0] data, input bit aligned = 0);
        bit [31:0] unused;
        transfer(1, NONSEQ, 1, addr, 3'd2, data, unused, aligned);
    endtask

    task automatic read(input bit [7:0] addr, output bit [31:0] data, input bit aligned = 0);
        transfer(1, NONSEQ, 0, addr, 3'd2, 32'd0, data, aligned);
    endtask

    task automatic expect_read(input bit [7:0] addr, input bit [31:0] expected, input string what);
        bit [31:0] data;
        read(addr, data);
        if (data !== expected)
            fail($sformatf("%s: register %02h reads %h, expected %h", what, addr, data, expected));
    endtask

    // a transfer to another subordinate with wait states, and behind it a transfer to this one whose
    // address phase waits on the bus while the other data phase is stretched
    task automatic transfer_behind_other(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                                         input int wait_states, output bit [31:0] rdata);
        @(negedge hclk);
        ahb_hsel = 0;
        ahb_haddr = addr;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1;
        ahb_hsize = 3'd2;
        @(negedge hclk);
        other_waiting = 1;
        ahb_hwdata = ~wdata;
        ahb_hsel = 1;
        ahb_haddr = addr;
        ahb_htrans = NONSEQ;
        ahb_hwrite = write;
        repeat (wait_states) @(negedge hclk);
        other_waiting = 0;
        @(negedge hclk);
        ahb_hsel = 0;
        ahb_htrans = IDLE;
        ahb_hwrite = 0;
        ahb_hwdata = wdata;
        rdata = ahb_hrdata;
        transfers++;
    endtask

    function automatic void bus_reset();
        ahb_hsel = 0;
        ahb_htrans = IDLE;
        ahb_hwrite = 0;
    endfunction

endmodule
