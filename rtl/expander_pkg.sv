// Sizes, formats, register map and TAP codes of the expander.
package expander_pkg;

  // SIZE
  parameter int LANES = 2;                 // generator packet lanes, 2 to 4
  parameter int PORTS = 4;                 // shader arrays
  parameter int SLOTS = 256;               // in-flight records
  parameter int SLOT_BITS = 8;
  parameter int PTR_BITS = 9;              // ring pointer with wrap bit
  parameter int COUNT_BITS = 48;           // groups of one record
  parameter int LOW_BITS = 13;             // low part of a slot's count, kept in flops
  parameter int HIGH_BITS = 36;            // count bits [47:12], kept in the banks
  parameter int BANKS = 4;                 // refcount banks, slot mod 4
  parameter int BANK_DEPTH = 64;
  parameter int BUFFER_DEPTH = 64;         // dispatch buffer entries in the regfiles
  parameter int MACROS = 13;

  // The bank has written an intake's high part this many cycles after the
  // slot's initial count is set; the written pointer waits for it.
  parameter int INIT_LATENCY = 4;

  // DESCRIPTOR AND PACKET FIELDS
  parameter int RECORD_BITS = 64;          // record pointer and node
  parameter int DIM_BITS = 16;
  parameter int COLUMN_BITS = 14;          // packets per row, up to 8,192

  // Row of the descriptor store: the descriptor with its reserved field
  // replaced by flags.
  parameter int ROW_NO_PACKETS = 112;

  parameter int PACKET_PARITY_LSB = 124;

  // APB REGISTERS
  parameter logic [11:0] REG_CONTROL         = 12'h000;
  parameter logic [11:0] REG_SLOT_LIMIT      = 12'h004;
  parameter logic [11:0] REG_GROUP_LIMIT_LO  = 12'h008;
  parameter logic [11:0] REG_GROUP_LIMIT_HI  = 12'h00C;
  parameter logic [11:0] REG_STATUS          = 12'h010;
  parameter logic [11:0] REG_RESET_STATUS    = 12'h014;
  parameter logic [11:0] REG_ERR_DESCRIPTOR  = 12'h020;
  parameter logic [11:0] REG_ERR_GROUP_LIMIT = 12'h024;
  parameter logic [11:0] REG_ERR_STRAY       = 12'h028;
  parameter logic [11:0] REG_ERR_COUNT       = 12'h02C;
  parameter logic [11:0] REG_ERR_EXCESS      = 12'h030;
  parameter logic [11:0] REG_ERR_DISCARDED   = 12'h034;
  parameter logic [11:0] REG_BIST_STATUS     = 12'h040;

  // Configuration word sent from the APB domain: enable, slot limit, group limit
  parameter int CONFIG_BITS = 1 + 9 + COUNT_BITS;

  // TAP INSTRUCTIONS
  parameter logic [3:0] IR_IDCODE             = 4'b0001;
  parameter logic [3:0] IR_BIST_CONTROL       = 4'b0100;
  parameter logic [3:0] IR_BIST_STATUS        = 4'b0101;
  parameter logic [3:0] IR_WRAPPER_INTEST     = 4'b1000;
  parameter logic [3:0] IR_WRAPPER_EXTEST     = 4'b1001;
  parameter logic [3:0] IR_WRAPPER_FUNCTIONAL = 4'b1010;
  parameter logic [3:0] IR_BYPASS             = 4'b1111;
  parameter logic [31:0] IDCODE = 32'h1000_1001;

  // BIST fail bits
  parameter int FAIL_STORE = 0;            // descriptor store
  parameter int FAIL_BUFFER = 1;           // 1 + 2 * port + half (0 low, 1 high)
  parameter int FAIL_BANK = 9;             // 9 + bank

endpackage
