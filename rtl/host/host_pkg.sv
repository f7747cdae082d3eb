// Host side: port B settings, register map, access status and counters
package host_pkg;

  // port B addresses and ports, sys_clk
  typedef struct packed {
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [15:0] register_port;
    logic [47:0] readout_mac;
    logic [31:0] readout_ip;
    logic [15:0] readout_src_port;
    logic [15:0] readout_dst_port;
    logic [7:0]  ttl;
    logic [15:0] readout_flush;    // sys_clk cycles
  } port_b_config_t;

  localparam port_b_config_t PORT_B_CONFIG_DEFAULT = '{
    src_mac:          48'h02_00_00_52_49_44,
    src_ip:           {8'd192, 8'd168, 8'd11, 8'd2},
    register_port:    16'd5001,
    readout_mac:      48'hFF_FF_FF_FF_FF_FF,
    readout_ip:       {8'd192, 8'd168, 8'd11, 8'd1},
    readout_src_port: 16'd5002,
    readout_dst_port: 16'd5002,
    ttl:              8'd64,
    readout_flush:    16'd1250
  };

  // frame layout
  localparam int UDP_HEADER   = 42;      // Ethernet, IPv4 and UDP
  localparam int MIN_FRAME    = 60;      // without FCS
  localparam int MAX_FRAME    = 1518;    // with FCS
  localparam int GAP_BYTES    = 12;

  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_ARP  = 16'h0806;

  // The FCS run over a good frame, its own four bytes included, leaves this
  // value in the reflected register that mac_pkg::crc32_byte keeps.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // readout datagrams
  localparam int READOUT_PAYLOAD = 1400;
  localparam int READOUT_HEAD    = 4;

  // register bus datagrams
  localparam int REQUEST_HEAD  = 4;
  localparam int ACCESS_BYTES  = 9;
  localparam int MAX_ACCESSES  = 160;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] STATUS_OK       = 8'h00;
  localparam logic [7:0] STATUS_IN_RESET = 8'h01;
  localparam logic [7:0] STATUS_NO_ADDR  = 8'h02;
  localparam logic [7:0] STATUS_DENIED   = 8'h03;
  localparam logic [7:0] STATUS_BAD_OP   = 8'h04;
  localparam logic [7:0] STATUS_BUSY     = 8'h05;
  localparam logic [7:0] STATUS_REFUSED  = 8'h06;

  localparam logic [7:0] FLAG_MALFORMED  = 8'h01;

  // register map, byte addresses of 32-bit words
  localparam logic [31:0] REG_ID            = 32'h0000_0000;
  localparam logic [31:0] REG_VERSION       = 32'h0000_0004;
  localparam logic [31:0] REG_STATUS        = 32'h0000_0008;
  localparam logic [31:0] REG_SCRATCH       = 32'h0000_000C;
  localparam logic [31:0] REG_PHY_CONTROL   = 32'h0000_0010;
  localparam logic [31:0] REG_SNAPSHOT      = 32'h0000_0014;
  localparam logic [31:0] REG_HIST_CLEAR    = 32'h0000_0018;
  localparam logic [31:0] REG_SYS_RESET     = 32'h0000_001C;
  localparam logic [31:0] REG_MDIO_COMMAND  = 32'h0000_0020;
  localparam logic [31:0] REG_MDIO_STATUS   = 32'h0000_0024;
  localparam logic [31:0] REG_LINK_STATUS   = 32'h0000_002C;

  localparam logic [31:0] ID_VALUE      = 32'h5249_4348;   // "RICH"
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  localparam logic [31:0] BLOCK_PORT_A  = 32'h0000_0100;
  localparam logic [31:0] BLOCK_PORT_B  = 32'h0000_0200;
  localparam logic [31:0] BLOCK_READOUT = 32'h0000_0300;
  localparam logic [31:0] BLOCK_GROUP   = 32'h0000_0400;
  localparam logic [31:0] BLOCK_FIT     = 32'h0000_0500;
  localparam logic [31:0] BLOCK_LINK    = 32'h0000_0700;
  localparam logic [31:0] BLOCK_MAP     = 32'h0000_8000;   // 2,048 words
  localparam logic [31:0] BLOCK_COUNTER = 32'h0001_0000;   // snapshot words
  localparam logic [31:0] BLOCK_HIST    = 32'h0002_0000;

  // snapshot words, each domain in its own 256-byte page of BLOCK_COUNTER:
  // group_clk first, then fit_clk, then sys_clk
  localparam int GROUP_WORDS = 49;
  localparam int FIT_WORDS   = 8;
  localparam int SYS_WORDS   = 29;

  // sys_clk words 0 to 11 come from other units, 12 to 25 are counted here,
  // and 26 to 28 are the event totals across domain resets
  localparam int SYS_EXTERNAL = 12;
  localparam int SYS_EVENTS   = 14;
  localparam int SYS_TOTALS   = SYS_EXTERNAL + SYS_EVENTS;

  // histograms, word offsets inside BLOCK_HIST
  localparam logic [31:0] HIST_OCCUPANCY = 32'h0002_0000;  // 2,048 bins
  localparam logic [31:0] HIST_HITS      = 32'h0002_4000;  // 64 bins
  localparam logic [31:0] HIST_RADIUS    = 32'h0002_5000;  // 256 bins
  localparam logic [31:0] HIST_LATENCY   = 32'h0002_6000;  // 512 bins

endpackage
