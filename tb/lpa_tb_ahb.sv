`timescale 1ns/1ps

// AHB-Lite master for the register tests
module lpa_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  int          reset_age,
  output logic        sel,
  output logic [11:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [2:0]  burst,
  output logic [3:0]  prot,
  output logic [31:0] wdata,
  input  logic        readyout,
  input  logic [31:0] rdata,
  input  logic        resp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  localparam int OPS_MAX = 16;
  localparam int WAIT_LIMIT = 2000;
  localparam real DRIVE_DELAY = 1.0;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // One sequence of transfers at a time
  bit          busy = 0;
  int          op_count = 0;
  logic        op_write [OPS_MAX];
  logic [11:0] op_addr [OPS_MAX];
  logic [31:0] op_wdata [OPS_MAX];
  logic [2:0]  op_size [OPS_MAX];
  logic [1:0]  op_trans [OPS_MAX];
  logic [31:0] op_rdata [OPS_MAX];
  int          op_status [OPS_MAX];
  int          op_reset_age [OPS_MAX];
  int          op_wait_states [OPS_MAX];
  realtime     op_start_time [OPS_MAX];

  // Outcome of the last single transfer
  logic [31:0] last_data = '0;
  int          last_reset_age = 0;
  int          last_wait_states = 0;

  // Filled in by the transfer engine, read by the bench
  int          protocol_errors = 0;
  string       first_protocol_error = "";
  longint      transfers_done = 0;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    sel = 1'b0;
    addr = '0;
    trans = TRANS_IDLE;
    write = 1'b0;
    size = 3'd2;
    burst = '0;
    prot = 4'b0011;
    wdata = '0;
  end

  function automatic void protocol_error(string message);
    protocol_errors++;
    if (protocol_errors == 1) begin
      first_protocol_error = message;
    end
    $display("ERROR %0.1f ns: AHB %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic acquire();
    while (busy) begin
      @(posedge hclk);
    end
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // Address phase of one op; burst and prot change at random because the slave ignores them
  task automatic drive_address(int index);
    int unsigned draw;
    draw = next_random();
    sel <= #(DRIVE_DELAY) 1'b1;
    trans <= #(DRIVE_DELAY) op_trans[index];
    addr <= #(DRIVE_DELAY) op_addr[index];
    write <= #(DRIVE_DELAY) op_write[index];
    size <= #(DRIVE_DELAY) op_size[index];
    burst <= #(DRIVE_DELAY) draw[2:0];
    prot <= #(DRIVE_DELAY) draw[7:4];
  endtask

  task automatic drive_idle();
    sel <= #(DRIVE_DELAY) 1'b0;
    trans <= #(DRIVE_DELAY) TRANS_IDLE;
  endtask

  // Runs ops 0..op_count-1 back to back, the next address phase overlapping each data phase
  task automatic run();
    int issued;
    int data_op;
    int waits;
    bit error_first;
    issued = 0;
    data_op = -1;
    waits = 0;
    error_first = 0;
    for (int index = 0; index < op_count; index++) begin
      op_status[index] = ABORTED;
      op_rdata[index] = '0;
      op_reset_age[index] = 0;
      op_wait_states[index] = 0;
    end

    @(posedge hclk);
    if (!hresetn) begin
      return;
    end
    drive_address(0);

    while (issued < op_count || data_op >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        return;
      end

      if (readyout) begin
        if (data_op >= 0) begin
          op_rdata[data_op] = rdata;
          op_status[data_op] = resp ? ERROR : OKAY;
          transfers_done++;
          if (resp && !error_first) begin
            protocol_error($sformatf("ERROR response to 0x%03x without its first cycle", op_addr[data_op]));
          end
        end
        error_first = 0;
        waits = 0;

        if (issued < op_count) begin
          data_op = issued;
          op_reset_age[data_op] = reset_age;
          op_start_time[data_op] = $realtime;
          issued++;
          wdata <= #(DRIVE_DELAY) op_wdata[data_op];
          if (issued < op_count) begin
            drive_address(issued);
          end else begin
            drive_idle();
          end
        end else begin
          data_op = -1;
        end
      end else begin
        if (resp) begin
          error_first = 1;
        end else if (error_first) begin
          protocol_error("ERROR response dropped before its second cycle");
          error_first = 0;
        end
        waits++;
        if (data_op >= 0) begin
          op_wait_states[data_op]++;
        end
        if (waits > WAIT_LIMIT) begin
          protocol_error($sformatf("no response after %0d cycles", WAIT_LIMIT));
          if (data_op >= 0) begin
            op_status[data_op] = HUNG;
          end
          drive_idle();
          return;
        end
      end
    end
  endtask

  // One engine serves every caller, so its body is elaborated once
  int requests = 0;
  int served = 0;

  initial begin : engine
    forever begin
      wait (served != requests);
      run();
      served++;
    end
  end

  task automatic execute();
    requests++;
    wait (served == requests);
  endtask

  // Single transfers
  task automatic transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] transfer_size, output logic [31:0] read_data, output int status);
    acquire();
    op_count = 1;
    op_write[0] = is_write;
    op_addr[0] = address;
    op_wdata[0] = data;
    op_size[0] = transfer_size;
    op_trans[0] = TRANS_NONSEQ;
    execute();
    read_data = op_rdata[0];
    status = op_status[0];
    last_data = op_rdata[0];
    last_reset_age = op_reset_age[0];
    last_wait_states = op_wait_states[0];
    release_bus();
  endtask

  // One BUSY cycle, which the slave answers like IDLE
  task automatic busy_cycle();
    acquire();
    @(posedge hclk);
    sel <= #(DRIVE_DELAY) 1'b1;
    trans <= #(DRIVE_DELAY) TRANS_BUSY;
    @(posedge hclk);
    drive_idle();
    @(posedge hclk);
    release_bus();
  endtask

endmodule
