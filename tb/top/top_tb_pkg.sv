// Top-level testbench types

`timescale 1ps/1ps

package top_tb_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Ethernet and IPv4
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam int ETHERNET_HEADER = 14;
  localparam int IPV4_HEADER = 20;
  localparam int UDP_HEADER = 8;
  localparam int MINIMUM_FRAME = 60;
  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES = 12;
  localparam int BOARD_GAP_CYCLES = 28;
  localparam int ARP_BYTES = 28;

  // Host commands, words least significant byte first
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_BLOCK_WRITE = 8'h03;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_SEQUENCE = 8'h01;
  localparam logic [7:0] STATUS_STALE = 8'h02;
  localparam logic [7:0] STATUS_BUS_ERROR = 8'h03;
  localparam logic [7:0] STATUS_FORMAT = 8'h04;
  localparam int COMMAND_PORT = 7000;
  localparam int STREAM_PORT = 7001;
  localparam int HEADER_BYTES = 16;
  localparam logic [31:0] BOARD_ID_ADDRESS = 32'h0000_0000;
  localparam logic [31:0] BOARD_ID = 32'h4253_5254;

  // Stream datagrams and records
  localparam logic [7:0] STREAM_RESULTS = 8'h01;
  localparam logic [7:0] STREAM_PATCHES = 8'h02;
  localparam int STREAM_HEADER_WORDS = 3;
  localparam int FRAGMENT_WORDS = 364;
  localparam int RESULT_WORDS = 52;
  localparam int PATCH_WORDS = 1538;
  localparam logic [7:0] RECORD_RESULT = 8'h01;
  localparam logic [7:0] RECORD_PATCH = 8'h02;
  localparam int PATCH_BYTES = 6144;

  // Causes and their counter order
  localparam int CAUSES = 10;

  // Valve link
  localparam int COMMAND_BYTES = 14;
  localparam int LINE_BYTES = 3;

  // CRC-32 of IEEE 802.3, reflected, one byte
  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // Ones' complement sum step of the Internet checksum
  function automatic logic [31:0] checksum_add(input logic [31:0] sum, input logic [15:0] value);
    logic [31:0] total;
    total = sum + {16'h0, value};
    return {16'h0, total[15:0]} + {16'h0, total[31:16]};
  endfunction

  // Serial time order of 32-bit core times
  function automatic bit time_after(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference != 32'h0 && !difference[31];
  endfunction

  // Words of a text line, counted from 0, or an empty string
  function automatic bit is_space(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
  endfunction

  function automatic string token(input string text, input int index);
    int start;
    int count;
    int i;
    count = 0;
    i = 0;
    while (i < text.len()) begin
      while (i < text.len() && is_space(text[i])) i++;
      if (i >= text.len()) break;
      start = i;
      while (i < text.len() && !is_space(text[i])) i++;
      if (count == index) return text.substr(start, i - 1);
      count++;
    end
    return "";
  endfunction

  function automatic logic [7:0] opcode_code(input string name);
    if (name == "REG_WRITE") return OPCODE_WRITE;
    if (name == "REG_READ") return OPCODE_READ;
    if (name == "BLOCK_WRITE") return OPCODE_BLOCK_WRITE;
    return 8'hFF;
  endfunction

  function automatic logic [7:0] status_code(input string name);
    if (name == "OK") return STATUS_OK;
    if (name == "BUS_ERROR") return STATUS_BUS_ERROR;
    if (name == "SEQUENCE") return STATUS_SEQUENCE;
    if (name == "STALE") return STATUS_STALE;
    if (name == "FORMAT") return STATUS_FORMAT;
    return 8'hFF;
  endfunction

  function automatic logic [31:0] hex_value(input string text);
    string digits;
    logic [31:0] value;
    digits = text;
    if (digits.len() > 2 && (digits.substr(0, 1) == "0x" || digits.substr(0, 1) == "0X"))
      digits = digits.substr(2, digits.len() - 1);
    value = digits.atohex();
    return value;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
