// ------------------------------------------------------------------
// dir_ingress.sv   request decode, bank hash and in-flight limit
// ------------------------------------------------------------------

module dir_ingress
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ring request ports
  input  logic                  ring_req0_valid,
  input  logic [REQ_FLIT_W-1:0] ring_req0_flit,
  output logic                  ring_req0_credit,
  input  logic                  ring_req1_valid,
  input  logic [REQ_FLIT_W-1:0] ring_req1_flit,
  output logic                  ring_req1_credit,

  // queue room and retirement
  input  logic                  banks_ready,
  input  logic [BANKS-1:0]      lookup_room1,
  input  logic [BANKS-1:0]      lookup_room2,
  input  logic                  config_room1,
  input  logic                  config_room2,
  input  logic [2:0]            retire_count,

  // lookups to the bank request queues
  output logic [BANKS-1:0]      lookup0_aimed,
  output logic [BANKS-1:0]      lookup0_push,
  output logic [61:0]           lookup0_data,
  output logic [BANKS-1:0]      lookup1_push,
  output logic [61:0]           lookup1_data,

  // packets to the configuration decoder
  output logic                  config0_push,
  output logic [41:0]           config0_data,
  output logic                  config1_push,
  output logic [41:0]           config1_data
);

  // ---- port buffers ------------------------------------------------

  logic        head0_valid;
  logic        head0_lookup;
  logic [1:0]  head0_bank;
  logic [65:0] head0_flit;
  logic        take0;
  logic        head1_valid;
  logic        head1_lookup;
  logic [1:0]  head1_bank;
  logic [65:0] head1_flit;
  logic        take1;

  dir_ingress_port u_port0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .banks_ready (banks_ready),
    .req_valid   (ring_req0_valid),
    .req_flit    (ring_req0_flit),
    .req_credit  (ring_req0_credit),
    .head_valid  (head0_valid),
    .head_lookup (head0_lookup),
    .head_bank   (head0_bank),
    .head_flit   (head0_flit),
    .take        (take0)
  );

  dir_ingress_port u_port1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .banks_ready (banks_ready),
    .req_valid   (ring_req1_valid),
    .req_flit    (ring_req1_flit),
    .req_credit  (ring_req1_credit),
    .head_valid  (head1_valid),
    .head_lookup (head1_lookup),
    .head_bank   (head1_bank),
    .head_flit   (head1_flit),
    .take        (take1)
  );

  // ---- lookups in flight -------------------------------------------

  // Every lookup between decode and a dispatch that does not queue it holds
  // one conflict-queue entry in reserve, so a BUSY result always finds one.

  logic [6:0] in_flight_q;
  logic       in_flight_room1;
  logic       in_flight_room2;

  assign in_flight_room1 = (in_flight_q < 7'(CQ_DEPTH));
  assign in_flight_room2 = (in_flight_q < 7'(CQ_DEPTH - 1));

  // ---- decode ------------------------------------------------------

  // Each port's head is taken when its own resource has room, so a port
  // whose head waits holds back only that port. Port 1's room tests count
  // a port-0 lookup or configuration record taken in the same cycle, and a
  // port-1 lookup for a bank whose queue or in-flight limit holds back
  // port 0's head waits on the same test: lookups of one bank that arrive
  // in one cycle are issued port 0 first, and port 1 is never taken past a
  // port-0 lookup for the same bank.

  logic same_bank;
  logic lookup1_room;
  logic lookup1_flight;
  logic config1_room;

  assign take0 = head0_valid && (head0_lookup ? (lookup_room1[head0_bank] && in_flight_room1) : config_room1);

  assign same_bank      = take0 && head0_lookup && (head0_bank == head1_bank);
  assign lookup1_room   = same_bank ? lookup_room2[head1_bank] : lookup_room1[head1_bank];
  assign lookup1_flight = (take0 && head0_lookup) ? in_flight_room2 : in_flight_room1;
  assign config1_room   = (take0 && !head0_lookup) ? config_room2 : config_room1;

  assign take1 = head1_valid && (head1_lookup ? (lookup1_room && lookup1_flight) : config1_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 7'(take0 && head0_lookup) + 7'(take1 && head1_lookup) - 7'(retire_count);
    end
  end

  // ---- queue writes ------------------------------------------------

  // A queue picks its first write from port 0 whenever port 0's head is a
  // lookup for it, taken or not, since a port-1 lookup for the same queue
  // is never taken while that head waits. The data select then waits for
  // no decision.

  always_comb begin
    lookup0_aimed = '0;
    lookup0_push  = '0;
    lookup1_push  = '0;
    lookup0_aimed[head0_bank] = head0_valid && head0_lookup;
    lookup0_push[head0_bank]  = take0 && head0_lookup;
    lookup1_push[head1_bank]  = take1 && head1_lookup;
  end

  // Lookup records hold op, set, tag, line, agent and txn, and configuration
  // records hold opcode, agent, txn, register address and data. A lookup's
  // port buffer holds its set in flit bits 37:30.

  function automatic logic [1:0] lookup_op(input logic [3:0] opcode);
    case (opcode)
      OP_RD_X:  return LOOKUP_RD_X;
      OP_EVICT: return LOOKUP_EVICT;
      default:  return LOOKUP_RD_S;
    endcase
  endfunction

  logic [1:0] lookup0_op;
  logic [1:0] lookup1_op;

  assign lookup0_op   = lookup_op(head0_flit[3:0]);
  assign lookup1_op   = lookup_op(head1_flit[3:0]);
  assign lookup0_data = {lookup0_op, head0_flit[37:30], head0_flit[65:38], head0_flit[27:26], head0_flit[9:4],
                         head0_flit[25:10]};
  assign lookup1_data = {lookup1_op, head1_flit[37:30], head1_flit[65:38], head1_flit[27:26], head1_flit[9:4],
                         head1_flit[25:10]};

  assign config0_push = take0 && !head0_lookup;
  assign config1_push = take1 && !head1_lookup;
  assign config0_data = {head0_flit[3:0], head0_flit[9:4], head0_flit[25:10], head0_flit[33:26], head0_flit[41:34]};
  assign config1_data = {head1_flit[3:0], head1_flit[9:4], head1_flit[25:10], head1_flit[33:26], head1_flit[41:34]};

endmodule
