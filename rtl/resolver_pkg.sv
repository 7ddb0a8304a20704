// Packet and map entry formats of the overwrite resolver
package resolver_pkg;

  // Command opcodes
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_TRIM = 4'd2;
  localparam logic [3:0] OPCODE_CONFIG_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_CONFIG_READ = 4'd4;
  localparam logic [3:0] OPCODE_SENSOR_READ = 4'd5;
  localparam logic [3:0] OPCODE_INVALIDATE = 4'd6;

  // Response status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd2;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd3;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd4;

  // Actions
  localparam logic [1:0] ACTION_RECOMPRESS = 2'd0;
  localparam logic [1:0] ACTION_READ_MERGE_RECOMPRESS = 2'd1;
  localparam logic [1:0] ACTION_SPLIT = 2'd2;
  localparam logic [1:0] ACTION_OVERLAY = 2'd3;

  // Map request kinds
  localparam logic [1:0] MAP_REQUEST_FETCH = 2'd1;
  localparam logic [1:0] MAP_REQUEST_WRITE_THROUGH = 2'd2;

  // Configuration register addresses
  localparam logic [7:0] REGISTER_IDENTITY = 8'h00;
  localparam logic [7:0] REGISTER_OVERLAY_THRESHOLD = 8'h01;
  localparam logic [7:0] REGISTER_SPLIT_THRESHOLD = 8'h02;
  localparam logic [7:0] REGISTER_STATUS = 8'h03;
  localparam logic [7:0] REGISTER_WRITE_COUNT = 8'h04;
  localparam logic [7:0] REGISTER_TRIM_COUNT = 8'h05;
  localparam logic [7:0] REGISTER_HIT_COUNT = 8'h06;
  localparam logic [7:0] REGISTER_MISS_COUNT = 8'h07;
  localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h08;
  localparam logic [7:0] REGISTER_COUNTER_CLEAR = 8'h09;
  localparam logic [7:0] REGISTER_SENSOR_RESULT = 8'h0a;
  localparam logic [7:0] REGISTER_INVALIDATE_COUNT = 8'h0d;

  localparam logic [31:0] IDENTITY_VALUE = 32'h4f57_5231;
  localparam logic [3:0] OVERLAY_THRESHOLD_RESET = 4'd2;
  localparam logic [6:0] SPLIT_THRESHOLD_RESET = 7'd32;

  // Sizes
  localparam int SECTORS_PER_EXTENT = 8;
  localparam int BEATS_PER_SECTOR = 128;
  localparam int STAGING_SLOTS = 8;
  localparam int MAP_SETS = 256;
  localparam int MAP_WAYS = 4;
  localparam int FETCH_SLOTS = 8;

  // Host command, 128 bits
  typedef struct packed {
    logic [3:0] opcode;
    logic [15:0] command_id;
    logic [7:0] sector_mask;
    logic [59:0] reserved;
    logic [7:0] register_address;
    logic [31:0] value;
  } command_t;

  // Host response, 64 bits
  typedef struct packed {
    logic [3:0] opcode;
    logic [15:0] command_id;
    logic [3:0] status;
    logic [7:0] register_address;
    logic [31:0] value;
  } response_t;

  // Map entry, 64 bits
  typedef struct packed {
    logic [33:0] flash_address;
    logic [6:0] base_length;
    logic [6:0] second_length;
    logic [7:0] second_bitmap;
    logic [7:0] valid_bitmap;
  } map_entry_t;

  // Tag word, 32 bits
  typedef struct packed {
    logic valid;
    logic [6:0] unused;
    logic [23:0] tag;
  } tag_word_t;

  // Engine descriptor, 128 bits
  typedef struct packed {
    logic [1:0] action;
    logic [5:0] entry;
    logic [15:0] command_id;
    logic [7:0] sector_mask;
    logic [31:0] extent;
    map_entry_t old_entry;
  } descriptor_t;

  // Engine completion, 64 bits
  typedef struct packed {
    logic [5:0] entry;
    logic [33:0] flash_address;
    logic [6:0] base_length;
    logic [6:0] second_length;
    logic [9:0] reserved;
  } completion_t;

  // Map manager request and response, 128 bits each
  typedef struct packed {
    logic [1:0] kind;
    logic [29:0] reserved;
    logic [31:0] extent;
    map_entry_t entry;
  } map_request_t;

  typedef struct packed {
    logic [31:0] reserved;
    logic [31:0] extent;
    map_entry_t entry;
  } map_response_t;

endpackage
