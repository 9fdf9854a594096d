// APB registers and counters
module rbm_apb
  import rbm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  pclk,
  input  logic                  apb_rst,
  input  logic                  test_mode,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  cfg_enable,
  output logic [COUNT_BITS-1:0] cfg_floor,
  input  logic [COUNT_BITS-1:0] free_pages,

  input  logic                  ev_segment,
  input  logic                  ev_beat_out,
  input  logic                  ev_drop,
  input  logic                  ev_duplicate,
  input  logic                  ev_island,
  input  logic                  ev_blocked_read,
  input  logic                  ev_error
);

  // register words (byte offset / 4)
  localparam logic [3:0] WORD_ID         = 4'h0;
  localparam logic [3:0] WORD_CTRL       = 4'h1;
  localparam logic [3:0] WORD_FLOOR      = 4'h2;
  localparam logic [3:0] WORD_FREE_PAGES = 4'h3;
  localparam logic [3:0] WORD_STATUS     = 4'h4;
  localparam logic [3:0] WORD_SEGMENTS   = 4'h8;
  localparam logic [3:0] WORD_BEATS_OUT  = 4'h9;
  localparam logic [3:0] WORD_DROPS      = 4'hA;
  localparam logic [3:0] WORD_DUPLICATES = 4'hB;
  localparam logic [3:0] WORD_ISLANDS    = 4'hC;
  localparam logic [3:0] WORD_BLOCKED    = 4'hD;
  localparam logic [3:0] WORD_ERRORS     = 4'hE;

  localparam logic [31:0]           ID_VALUE    = 32'h5242_4D01;
  localparam logic [COUNT_BITS-1:0] FLOOR_RESET = COUNT_BITS'(36);
  localparam int                    COUNTERS    = 7;

  // resets of the crossing
  logic core_rst_pclk;
  logic apb_rst_clk;
  logic core_rst_seen_clk;
  logic cross_rst_pclk;
  logic cross_rst_clk;

  rbm_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (!core_rst),
    .test_mode (test_mode),
    .rst_out   (core_rst_pclk)
  );

  rbm_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .rst_n_in  (!apb_rst),
    .test_mode (test_mode),
    .rst_out   (apb_rst_clk)
  );

  // Hold the core half in reset until the APB half has seen the core reset
  // end. A request raised before the core reset is then always withdrawn
  // before the core half can take it.
  rbm_reset_sync u_core_reset_seen_clk (
    .clk       (clk),
    .rst_n_in  (!core_rst_pclk),
    .test_mode (test_mode),
    .rst_out   (core_rst_seen_clk)
  );

  assign cross_rst_pclk = apb_rst | core_rst_pclk;
  assign cross_rst_clk  = core_rst | apb_rst_clk | core_rst_seen_clk;

  // request and acknowledge
  logic request_pclk;
  logic request_clk;
  logic acknowledge_clk;
  logic acknowledge_pclk;

  rbm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (cross_rst_clk),
    .d   (request_pclk),
    .q   (request_clk)
  );

  rbm_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .rst (cross_rst_pclk),
    .d   (acknowledge_clk),
    .q   (acknowledge_pclk)
  );

  // APB side

  logic [3:0] word;
  logic       word_aligned;
  logic       hit_id;
  logic       hit_status;
  logic       hit_core;
  logic       core_up;

  // decode the address
  assign word         = apb_paddr[5:2];
  assign word_aligned = (apb_paddr[11:6] == '0) && (apb_paddr[1:0] == '0);
  assign hit_id       = word_aligned && (word == WORD_ID);
  assign hit_status   = word_aligned && (word == WORD_STATUS);
  assign core_up      = !core_rst_pclk;

  always_comb begin
    case (word)
      WORD_CTRL, WORD_FLOOR, WORD_FREE_PAGES,
      WORD_SEGMENTS, WORD_BEATS_OUT, WORD_DROPS, WORD_DUPLICATES,
      WORD_ISLANDS, WORD_BLOCKED, WORD_ERRORS:  hit_core = word_aligned;
      default:                                  hit_core = 1'b0;
    endcase
  end

  logic                  pready_q;
  logic                  pslverr_q;
  logic [31:0]           prdata_q;
  logic                  start_core;
  logic [3:0]            hold_word;
  logic                  hold_write;
  logic [COUNT_BITS-1:0] hold_wdata;
  logic [31:0]           response_clk;

  // Start a core access only once the previous acknowledge has returned low.
  // While the core is down, cross_rst_pclk holds the request low instead.
  assign start_core = apb_psel && !pready_q && !request_pclk && hit_core && !acknowledge_pclk;

  // Answer the transfer. A core reset clears a waiting request through
  // cross_rst_pclk, and the transfer then ends with an error a cycle later.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else if (pready_q) begin
      if (!apb_psel || apb_penable) begin
        pready_q  <= 1'b0;
        pslverr_q <= 1'b0;
      end
    end else if (request_pclk) begin
      if (acknowledge_pclk) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q  <= hold_write ? '0 : response_clk;
      end
    end else if (apb_psel) begin
      if (hit_id) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q  <= apb_pwrite ? '0 : ID_VALUE;
      end else if (hit_status) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q  <= apb_pwrite ? '0 : {31'd0, core_up};
      end else if (!hit_core || !core_up) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end
    end
  end

  // raise the request, drop it at the acknowledge
  always_ff @(posedge pclk) begin
    if (cross_rst_pclk) begin
      request_pclk <= 1'b0;
    end else if (request_pclk) begin
      if (acknowledge_pclk) begin
        request_pclk <= 1'b0;
      end
    end else if (start_core) begin
      request_pclk <= 1'b1;
    end
  end

  // drop write bits above the widest register
  logic unused_wdata;
  assign unused_wdata = ^apb_pwdata[31:COUNT_BITS];

  // hold the command while it crosses
  always_ff @(posedge pclk) begin
    if (start_core) begin
      hold_word  <= word;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata[COUNT_BITS-1:0];
    end
  end

  assign apb_pready  = pready_q && !apb_rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // core side

  logic                  command_valid;
  logic [3:0]            command_word;
  logic                  command_write;
  logic [COUNT_BITS-1:0] command_wdata;
  logic                  capture;

  assign capture = request_clk && !acknowledge_clk && !command_valid;

  // take the command, then acknowledge it
  always_ff @(posedge clk) begin
    if (cross_rst_clk) begin
      command_valid   <= 1'b0;
      acknowledge_clk <= 1'b0;
    end else begin
      command_valid <= capture;
      if (command_valid) begin
        acknowledge_clk <= 1'b1;
      end else if (!request_clk) begin
        acknowledge_clk <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      command_word  <= hold_word;
      command_write <= hold_write;
      command_wdata <= hold_wdata;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_enable <= 1'b1;
      cfg_floor  <= FLOOR_RESET;
    end else if (command_valid && command_write) begin
      if (command_word == WORD_CTRL) begin
        cfg_enable <= command_wdata[0];
      end
      if (command_word == WORD_FLOOR) begin
        cfg_floor <= command_wdata;
      end
    end
  end

  // Register the events and the free count on arrival, because their
  // sources are far from this unit and the wire takes most of a cycle.
  logic [COUNTERS-1:0]   events_q;
  logic [COUNT_BITS-1:0] free_pages_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      events_q <= '0;
    end else begin
      events_q <= {ev_error, ev_blocked_read, ev_island, ev_duplicate, ev_drop, ev_beat_out, ev_segment};
    end
  end

  always_ff @(posedge clk) begin
    free_pages_q <= free_pages;
  end

  // count the events
  logic [31:0] counts [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_rst) begin
        counts[i] <= '0;
      end else if (events_q[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  // read the addressed register
  logic [31:0] read_value;

  always_comb begin
    case (command_word)
      WORD_CTRL:       read_value = {31'd0, cfg_enable};
      WORD_FLOOR:      read_value = {{(32 - COUNT_BITS){1'b0}}, cfg_floor};
      WORD_FREE_PAGES: read_value = {{(32 - COUNT_BITS){1'b0}}, free_pages_q};
      WORD_SEGMENTS:   read_value = counts[0];
      WORD_BEATS_OUT:  read_value = counts[1];
      WORD_DROPS:      read_value = counts[2];
      WORD_DUPLICATES: read_value = counts[3];
      WORD_ISLANDS:    read_value = counts[4];
      WORD_BLOCKED:    read_value = counts[5];
      WORD_ERRORS:     read_value = counts[6];
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      response_clk <= read_value;
    end
  end

  // handshake rules
  a_one_response: assert property (@(posedge pclk)
    pready_q && (!apb_psel || apb_penable) |=> !pready_q);

  a_held_command: assert property (@(posedge pclk) disable iff (cross_rst_pclk)
    request_pclk && $past(request_pclk) |-> $stable(hold_word) && $stable(hold_write) && $stable(hold_wdata));

endmodule
