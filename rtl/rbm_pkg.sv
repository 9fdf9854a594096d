// Parrotlet-RBM shared sizes
package rbm_pkg;

  // beats and bytes
  localparam int BEAT_BITS  = 512;
  localparam int BEAT_BYTES = 64;
  localparam int KEEP_BITS  = 64;

  // sideband fields
  localparam int USER_BITS  = 64;
  localparam int CTX_BITS   = 7;
  localparam int TAG_BITS   = 4;
  localparam int SEQ_BITS   = 32;
  localparam int LEN_BITS   = 14;
  localparam int MAX_LEN    = 9216;

  // contexts and islands
  localparam int CONTEXTS   = 128;
  localparam int ISLANDS    = 4;
  localparam int OFF_BITS   = 20;
  localparam int ILEN_BITS  = 17;

  // pages
  localparam int PAGE_BITS      = 9;
  localparam int INDEX_BITS     = 6;
  localparam int PAGES_PER_BANK = 64;
  localparam int NPAGE_BITS     = 6;
  localparam int COUNT_BITS     = 10;

  // macro words
  localparam int TABLE_BITS = 64;
  localparam int LINK_BITS  = 28;
  localparam int LANE_BITS  = 128;

  // drain jobs
  localparam int JOB_BITS   = 5;
  localparam int JOBS       = 32;
  localparam int JBEAT_BITS = 8;

  // status and host DMA words
  localparam int STS_BITS   = 64;
  localparam int DUSER_BITS = 48;

  // status kinds and drop reasons
  localparam logic [1:0] STS_EXPECTED = 2'd1;
  localparam logic [1:0] STS_DROP     = 2'd2;
  localparam logic [1:0] DROP_INVALID = 2'd0;
  localparam logic [1:0] DROP_SEGMENT = 2'd1;
  localparam logic [1:0] DROP_ISLAND  = 2'd2;
  localparam logic [1:0] DROP_OPEN    = 2'd3;

endpackage
