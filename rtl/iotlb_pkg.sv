// ============================================================================
// iotlb_pkg.sv  Sizes, field layouts and common types
// ============================================================================

package iotlb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS          = 4;
  localparam int BANKS          = 8;
  localparam int SETS           = 256;
  localparam int FUNCTIONS      = 64;
  localparam int STREAMS        = 32;
  localparam int CLASSES        = 16;
  localparam int DESCRIPTORS    = 128;
  localparam int LISTS          = PORTS * STREAMS;
  localparam int PORT_QUOTA     = 32;
  localparam int INPUT_DEPTH    = 4;
  localparam int RESULT_DEPTH   = 6;
  localparam int OUTPUT_DEPTH   = 9;
  localparam int LOOKUP_SLOTS   = 8;
  localparam int REPLAY_CREDITS = 2;
  localparam int TIME_BITS      = 18;
  localparam int INIT_CLOCKS    = 256;

  // --------------------------------------------------------------------------
  // Status codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_CROSS     = 4'd1;
  localparam logic [3:0] STATUS_PERM      = 4'd2;
  localparam logic [3:0] STATUS_ATS_FAULT = 4'd3;
  localparam logic [3:0] STATUS_DISABLED  = 4'd4;

  // --------------------------------------------------------------------------
  // Port words
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  reserved;
    logic [15:0] tag;
    logic        posted;
    logic [15:0] length;
    logic [4:0]  stream;
    logic [5:0]  function_id;
    logic [47:0] iova;
  } dma_request_t;

  typedef struct packed {
    logic [7:0]  reserved;
    logic [3:0]  status;
    logic [15:0] tag;
    logic [51:0] pa;
  } dma_response_t;

  typedef struct packed {
    logic [15:0] reserved;
    logic [5:0]  id;
    logic [5:0]  function_id;
    logic [35:0] vpn;
  } ats_request_t;

  typedef struct packed {
    logic [46:0] reserved;
    logic [5:0]  id;
    logic        error;
    logic        write;
    logic        read;
    logic [39:0] ppn;
  } ats_completion_t;

  typedef struct packed {
    logic [15:0] itag;
    logic [5:0]  size;
    logic [5:0]  function_id;
    logic [35:0] vpn;
  } ats_invalidation_t;

  // FUNC_CFG row, also the configuration SRAM word
  typedef struct packed {
    logic [11:0] interval;
    logic [4:0]  burst;
    logic [5:0]  cap;
    logic [3:0]  class_id;
    logic        enable;
  } function_config_t;

  localparam function_config_t CONFIG_RESET = '{
    interval: 12'd1,
    burst:    5'd8,
    cap:      6'd8,
    class_id: 4'd0,
    enable:   1'b1
  };

  // --------------------------------------------------------------------------
  // Bank rows
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [5:0]  function_id;
    logic [24:0] vpn_tag;
  } tag_way_t;

  typedef struct packed {
    logic [21:0] spare;
    logic        write;
    logic        read;
    logic [39:0] ppn;
  } data_way_t;

  // --------------------------------------------------------------------------
  // Internal transfers
  // --------------------------------------------------------------------------

  // lookup from a port head to the banks
  typedef struct packed {
    logic [24:0] vpn_tag;
    logic [7:0]  set;
    logic [5:0]  function_id;
    logic        posted;
  } lookup_t;

  typedef struct packed {
    logic        hit;
    logic        allowed;
    logic [39:0] ppn;
  } bank_result_t;

  // park from a port to the miss engine; address is {function, vpn} for a
  // miss and {2'b0, ppn} for a carried response
  typedef struct packed {
    logic        miss;
    logic        posted;
    logic [4:0]  stream;
    logic [15:0] tag;
    logic [11:0] offset;
    logic [3:0]  status;
    logic        epoch;
    logic [41:0] address;
  } park_t;

  // descriptor halves in the two register files
  typedef struct packed {
    logic [22:0] spare;
    logic        miss;
    logic        posted;
    logic [1:0]  port;
    logic [4:0]  stream;
    logic [3:0]  status;
    logic [11:0] offset;
    logic [15:0] tag;
  } descriptor_low_t;

  typedef struct packed {
    logic [21:0] spare;
    logic [41:0] address;
  } descriptor_high_t;

  typedef struct packed {
    dma_response_t response;
    logic [4:0]    stream;
    logic          posted;
    logic          miss;
    logic          epoch;
  } replay_t;

  // fill and sweep parameters on the slot broadcast
  typedef struct packed {
    logic [5:0]  function_id;
    logic [24:0] vpn_tag;
    logic [39:0] ppn;
    logic        read;
    logic        write;
    logic [1:0]  allowed;
  } fill_t;

  typedef struct packed {
    logic [5:0]  function_id;
    logic [35:0] base;
    logic [35:0] mask;
  } sweep_t;

  // governor row copy held in every tracker entry
  typedef struct packed {
    logic [5:0]  cap;
    logic [4:0]  burst;
    logic [11:0] interval;
    logic [3:0]  class_id;
    logic        enable;
  } entry_config_t;

  // descriptor kinds
  localparam logic [1:0] KIND_RESPONSE = 2'd0;
  localparam logic [1:0] KIND_WAITER   = 2'd1;
  localparam logic [1:0] KIND_DEFERRED = 2'd2;
  localparam logic [1:0] KIND_DISABLED = 2'd3;

  // tracker entry states
  localparam logic [1:0] ENTRY_FREE       = 2'd0;
  localparam logic [1:0] ENTRY_WAIT_ISSUE = 2'd1;
  localparam logic [1:0] ENTRY_WAIT_CPL   = 2'd2;
  localparam logic [1:0] ENTRY_DONE       = 2'd3;

endpackage
