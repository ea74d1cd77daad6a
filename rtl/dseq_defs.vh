// sizes
localparam BITMAP_W = 128;
localparam R2T_QDEPTH = 8;
localparam SNACK_QDEPTH = 8;
localparam CPL_QDEPTH = 16;

// command ops
localparam OP_NODATA = 3'd0;
localparam OP_READ = 3'd1;
localparam OP_WRITE = 3'd2;
localparam OP_BIDI = 3'd3;
localparam OP_ABORT = 3'd4;

// header types
localparam HDR_R2T = 2'd0;
localparam HDR_DATAIN = 2'd1;
localparam HDR_RESP = 2'd2;

// completion codes
localparam CODE_GOOD = 3'd0;
localparam CODE_BUSY = 3'd1;
localparam CODE_ABORTED = 3'd2;
localparam CODE_REFUSED = 3'd3;
localparam CODE_PROTOCOL = 3'd4;

// counters
localparam CNT_HDR_BAD = 0;
localparam CNT_HDR_IDLE = 1;
localparam CNT_HDR_STALE = 2;
localparam CNT_HDR_RANGE = 3;
localparam CNT_DUP = 4;
localparam CNT_WINDOW = 5;
localparam CNT_ABORT_MISS = 6;
localparam CNT_BUSY = 7;

// R2T range entry
localparam R2T_TAG_LSB = 0;
localparam R2T_ITTH_LSB = 8;
localparam R2T_TTT_LSB = 32;
localparam R2T_OFFSET_LSB = 64;
localparam R2T_LENGTH_LSB = 88;
localparam R2T_DATASN_LSB = 108;
localparam R2T_TLOG_LSB = 115;
localparam R2T_RECOVERY_BIT = 120;

// SNACK entry
localparam SNACK_TAG_LSB = 0;
localparam SNACK_ITTH_LSB = 8;
localparam SNACK_BEG_LSB = 32;
localparam SNACK_RUN_LSB = 48;

// completion entry
localparam CPL_TAG_LSB = 0;
localparam CPL_ITTH_LSB = 8;
localparam CPL_CODE_LSB = 32;
localparam CPL_STATUS_LSB = 35;
localparam CPL_RESPONSE_LSB = 43;
localparam CPL_READ_BIT = 51;

// event record, distributor to task pipeline
localparam EV_W = 152;
localparam EV_DATA_LSB = 0;
localparam EV_COMMAND_BIT = 128;
localparam EV_CSLOT_LSB = 129;
localparam EV_BSLOT_LSB = 137;
localparam EV_HAS_SLOT_BIT = 143;
localparam EV_TAG_LSB = 144;

// task state word
localparam ST_ITTH_LSB = 0;
localparam ST_MODE_LSB = 24;
localparam ST_SESSION_LSB = 26;
localparam ST_CSLOT_LSB = 29;
localparam ST_BSLOT_LSB = 37;
localparam ST_EDTL_LSB = 43;
localparam ST_BASE_LSB = 67;
localparam ST_NEXT_LSB = 83;
localparam ST_EXP_LSB = 83;
localparam ST_NEXT_REL_LSB = 99;
localparam ST_STATUS_LSB = 107;
localparam ST_RESPONSE_LSB = 115;
localparam ST_BOFF_LSB = 67;
localparam ST_BLEN_LSB = 91;
localparam ST_OPEN_BIT = 111;
localparam MODE_NODATA = 2'd0;
localparam MODE_READ = 2'd1;
localparam MODE_WRITE = 2'd2;
localparam MODE_HELD = 2'd3;
