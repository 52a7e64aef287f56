// Quilcene-RLCRX shared definitions

package rlcrx_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BEARERS = 32;
  localparam int PDCP_PORTS = 2;
  localparam int SN_BITS = 12;
  localparam int AM_WINDOW = 2048;
  localparam int THRU_BITS = 272;
  localparam int MAC_DESC_BITS = 96;
  localparam int SEG_BITS = 83;
  localparam int DLV_BITS = 64;
  localparam int MACROS = 34;

  // MAC descriptor fields
  localparam int MD_BEARER = 0;
  localparam int MD_SN = 5;
  localparam int MD_SI = 17;
  localparam int MD_SO = 19;
  localparam int MD_LEN = 35;
  localparam int MD_POLL = 51;
  localparam int MD_ADDR = 52;
  localparam int MD_RSVD = 83;

  // bank segment fields, the MAC descriptor without its reserved bits
  localparam int SD_BEARER = 0;
  localparam int SD_SN = 5;
  localparam int SD_SI = 17;
  localparam int SD_SO = 19;
  localparam int SD_LEN = 35;
  localparam int SD_POLL = 51;
  localparam int SD_ADDR = 52;

  // segment information
  localparam logic [1:0] SI_WHOLE = 2'b00;
  localparam logic [1:0] SI_FIRST = 2'b01;
  localparam logic [1:0] SI_LAST = 2'b10;
  localparam logic [1:0] SI_MIDDLE = 2'b11;

  // PDCP delivery descriptor fields
  localparam int DD_BEARER = 0;
  localparam int DD_SN = 5;
  localparam int DD_LEN = 17;
  localparam int DD_ADDR = 33;

  // tag word fields
  localparam int TG_VALID = 0;
  localparam int TG_SNHI = 1;
  localparam int TG_BASE = 7;
  localparam int TG_LEN = 38;
  localparam int TG_LAST = 54;
  localparam int TG_FIRST = 55;
  localparam int TG_COUNT = 56;

  // STATUS NACK beat fields
  localparam int NB_SN = 0;
  localparam int NB_E1 = 12;
  localparam int NB_E2 = 13;
  localparam int NB_E3 = 14;
  localparam int NB_SOSTART = 15;
  localparam int NB_SOEND = 31;
  localparam int NB_RANGE = 47;

  // STATUS header beat fields
  localparam int HB_BEARER = 0;
  localparam int HB_ACK_SN = 5;
  localparam int HB_E1 = 17;
  localparam int HB_COUNT = 18;

  // STATUS byte costs
  localparam int COST_HEADER = 3;
  localparam int COST_NACK = 2;
  localparam int COST_SO = 4;
  localparam int COST_RANGE = 1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_BEARER_EN = 12'h00C;
  localparam logic [11:0] REG_T_REASSEMBLY = 12'h010;
  localparam logic [11:0] REG_T_STATUS_PROHIBIT = 12'h014;
  localparam logic [11:0] REG_TICK_DIV = 12'h018;
  localparam logic [11:0] REG_REEST = 12'h01C;
  localparam logic [11:0] REG_BEARER_SEL = 12'h020;
  localparam logic [11:0] REG_WINDOW = 12'h024;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h040;
  localparam logic [11:0] REG_CNT_MALFORMED = 12'h044;
  localparam logic [11:0] REG_CNT_DISABLED = 12'h048;
  localparam logic [11:0] REG_CNT_DUPLICATE = 12'h04C;
  localparam logic [11:0] REG_CNT_WINDOW = 12'h050;
  localparam logic [11:0] REG_CNT_CONFLICT = 12'h054;
  localparam logic [11:0] REG_CNT_DELIVERED = 12'h058;
  localparam logic [11:0] REG_CNT_STATUS = 12'h05C;
  localparam logic [11:0] REG_MBIST_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h524C_4358;
  localparam logic [15:0] T_REASSEMBLY_RESET = 16'h0010;
  localparam logic [15:0] T_STATUS_PROHIBIT_RESET = 16'h0008;
  localparam logic [15:0] TICK_DIV_RESET = 16'h00FF;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
