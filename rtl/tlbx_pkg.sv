// ============================================================================
// tlbx_pkg.sv  Sizes, record formats and register offsets
// ============================================================================

package tlbx_pkg;

  // ---- Sizes ---------------------------------------------------------------

  localparam int NUM_AGENTS     = 12;
  localparam int AGENT_BITS     = 5;
  localparam int NUM_GENERATORS = 4;
  localparam int NUM_LANES      = 2;
  localparam int TAG_BITS       = 10;
  localparam int PAGE_BITS      = 11;
  localparam int STAMP_BITS     = 16;
  localparam int ENTRY_BITS     = 28;
  localparam int VPN_HI_BITS    = 25;
  localparam int ASID_BITS      = 16;
  localparam int AXI_ADDR_BITS  = 40;

  localparam int REQ_BITS       = 96;
  localparam int RSP_BITS       = 80;
  localparam int INV_BITS       = 64;
  localparam int CAPTURE_BITS   = 128;
  localparam int INTAKE_DEPTH   = 4;

  // Stamp ages in core_clk cycles. A retire stamp expires only after the
  // return bound of the MMU plus the longest wait of a return for its row.
  localparam int RETURN_DELAY      = 1 << 10;
  localparam int STAMP_SETTLE_AGE  = 1 << 14;
  localparam int STAMP_EXPIRE_AGE  = (1 << 14) + RETURN_DELAY;
  localparam int SCRUB_PERIOD      = 1 << 13;
  localparam int REQUEST_TIMEOUT   = 1 << 14;
  localparam int SHOOTDOWN_TIMEOUT = 1 << 13;
  localparam int RESTART_WAIT      = 1 << 14;
  localparam int EPOCH_CYCLES      = 1 << 10;

  // ---- Codes ---------------------------------------------------------------

  localparam logic KIND_TRANSLATION = 1'b0;
  localparam logic KIND_BARRIER     = 1'b1;

  localparam logic [1:0] ACCESS_READ    = 2'd0;
  localparam logic [1:0] ACCESS_WRITE   = 2'd1;
  localparam logic [1:0] ACCESS_EXECUTE = 2'd2;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;

  localparam logic [2:0] VERSION_EMPTY      = 3'd0;
  localparam logic [2:0] VERSION_CURRENT    = 3'd1;
  localparam logic [2:0] VERSION_SUPERSEDED = 3'd2;
  localparam logic [2:0] VERSION_RETIRED    = 3'd3;
  localparam logic [2:0] VERSION_EXPIRED    = 3'd4;
  localparam logic [2:0] VERSION_WITHDRAWN  = 3'd5;

  localparam logic [3:0] REASON_ILLEGAL_TRANSLATION = 4'd1;
  localparam logic [3:0] REASON_ILLEGAL_FAULT       = 4'd2;
  localparam logic [3:0] REASON_ERROR_STATUS        = 4'd3;
  localparam logic [3:0] REASON_BARRIER_ORDER       = 4'd4;
  localparam logic [3:0] REASON_SHOOTDOWN_TIMEOUT   = 4'd5;
  localparam logic [3:0] REASON_WRITE_ERROR         = 4'd6;
  localparam logic [3:0] REASON_REQUEST_TIMEOUT     = 4'd7;
  localparam logic [3:0] REASON_STRAY_RETURN        = 4'd8;
  localparam logic [3:0] REASON_STRAY_RESPONSE      = 4'd9;

  // History update operations
  localparam logic [1:0] UPDATE_INIT     = 2'd0;
  localparam logic [1:0] UPDATE_NEW      = 2'd1;
  localparam logic [1:0] UPDATE_RETIRE   = 2'd2;
  localparam logic [1:0] UPDATE_WITHDRAW = 2'd3;

  // ---- Records -------------------------------------------------------------

  typedef struct packed {
    logic                  valid;
    logic [2:0]            permissions;
    logic [23:0]           ppn;
  } entry_t;

  typedef struct packed {
    logic                  settled;
    logic [2:0]            state;
    logic [STAMP_BITS-1:0] retire_stamp;
    logic [STAMP_BITS-1:0] write_stamp;
    entry_t                entry;
  } version_t;

  typedef version_t [3:0] history_row_t;

  typedef struct packed {
    logic [30:0]           zero;
    logic                  kind;
    logic [AGENT_BITS-1:0] agent;
    logic [STAMP_BITS-1:0] issue_stamp;
    logic [PAGE_BITS-1:0]  page;
  } oat_entry_t;

  typedef struct packed {
    logic [25:0]            zero;
    logic [35:0]            vpn;
    logic [ASID_BITS-1:0]   asid;
    logic [1:0]             access;
    logic [AGENT_BITS-1:0]  agent;
    logic                   kind;
    logic [TAG_BITS-1:0]    tag;
  } request_t;

  typedef struct packed {
    logic [38:0]            ignored;
    entry_t                 entry;
    logic [1:0]             status;
    logic                   kind;
    logic [TAG_BITS-1:0]    tag;
  } response_t;

  typedef struct packed {
    logic [9:0]             zero;
    logic [ASID_BITS-1:0]   asid;
    logic [35:0]            vpn;
    logic [1:0]             id;
  } shootdown_t;

  typedef struct packed {
    logic [31:0]            zero;
    logic [1:0]             generator;
    entry_t                 entry;
    logic [STAMP_BITS-1:0]  return_stamp;
    logic [STAMP_BITS-1:0]  issue_stamp;
    logic [1:0]             status;
    logic                   kind;
    logic [AGENT_BITS-1:0]  agent;
    logic [PAGE_BITS-1:0]   page;
    logic [TAG_BITS-1:0]    tag;
    logic                   lane;
    logic [3:0]             reason;
  } capture_t;

  // ---- Register offsets ----------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_PT_BASE_LO = 12'h00C;
  localparam logic [11:0] REG_PT_BASE_HI = 12'h010;
  localparam logic [11:0] REG_ASID       = 12'h014;
  localparam logic [11:0] REG_VPN_HI     = 12'h018;
  localparam logic [11:0] REG_AGENT_EN   = 12'h01C;
  localparam logic [11:0] REG_AGENT_CFG  = 12'h020;
  localparam logic [11:0] REG_GEN_CFG    = 12'h024;
  localparam logic [11:0] REG_SEED       = 12'h028;
  localparam logic [11:0] REG_CHECKS     = 12'h040;
  localparam logic [11:0] REG_FAILS      = 12'h044;
  localparam logic [11:0] REG_STRAYS     = 12'h048;
  localparam logic [11:0] REG_UNCHECKED  = 12'h04C;
  localparam logic [11:0] REG_BERR       = 12'h050;
  localparam logic [11:0] REG_TIMEOUTS   = 12'h054;
  localparam logic [11:0] REG_MUTATIONS  = 12'h058;
  localparam logic [11:0] REG_ISSUED     = 12'h05C;
  localparam logic [11:0] REG_NOW        = 12'h060;
  localparam logic [11:0] REG_CAP_COUNT  = 12'h080;
  localparam logic [11:0] REG_CAP_INDEX  = 12'h084;
  localparam logic [11:0] REG_CAP_DATA0  = 12'h088;

  localparam logic [31:0] TLBX_ID = 32'h544C_4258;

endpackage
