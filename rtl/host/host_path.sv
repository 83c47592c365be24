// Host path: Ethernet, commands, register bus and streams

module host_path #(
  parameter logic [47:0] DEFAULT_MAC = 48'h02_00_00_00_00_01,
  parameter logic [31:0] DEFAULT_IP = 32'hC0A8_0A02,
  parameter logic [15:0] COMMAND_PORT = 16'd7000,
  parameter int PHY_RESET_CYCLES = 2097152,
  parameter int MDC_HALF_PERIOD = 26,
  parameter logic [15:0] SERIAL_DIVISOR = 16'd13021,
  parameter int RESULT_DEPTH_LOG2 = 11,
  parameter int PATCH_DEPTH_LOG2 = 11,
  parameter int RX_WINDOW_LOG2 = 12,
  parameter int RX_COUNT_LOW = 3686,
  parameter int RX_COUNT_HIGH = 4506
) (
  input  logic        host_clock,
  input  logic        host_reset,

  // RGMII pins through the platform layer
  input  logic        rx_clock,
  input  logic  [7:0] rx_data,
  input  logic  [1:0] rx_ctl,
  output logic  [7:0] tx_data,
  output logic  [1:0] tx_ctl,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_reset,

  // Camera serial lines
  output logic        cam_a_sertc,
  input  logic        cam_a_sertfg,
  output logic        cam_b_sertc,
  input  logic        cam_b_sertfg,

  // Domain resets and register ports: cam_a, cam_b, sram, core
  output logic [3:0]        domain_reset_request,
  input  logic [3:0]        domain_clock,
  input  logic [3:0]        domain_reset,
  output logic [3:0]        cfg_write,
  output logic [3:0]        cfg_read,
  output logic [3:0][15:0]  cfg_address,
  output logic [3:0][31:0]  cfg_write_data,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_read_data,

  // Streams from the core domain
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [31:0] result_data,
  input  logic        result_last,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [31:0] patch_data,
  input  logic        patch_last,
  output logic        patch_enable,

  // Objects lost to a core reset, host domain
  input  logic        lost_update,
  input  logic [15:0] lost_objects
);

  import host_pkg::*;

  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [15:0] command_port;
  logic  [4:0] reset_request;
  logic        result_enable;

  assign domain_reset_request = reset_request[3:0];

  // Receive clock monitor and rx domain reset
  // Give each part its own copy of the power-on reset, so that no single
  // reset register is placed between parts at opposite edges of the die
  localparam int RESET_COPIES = 8;
  logic [RESET_COPIES-1:0] part_reset;

  reset_fanout #(.COPIES(RESET_COPIES)) host_reset_fanout (
    .clock(host_clock), .reset(host_reset), .copies(part_reset)
  );

  logic        rx_counter_reset;
  logic        rx_clock_good;
  logic [15:0] rx_clock_count;
  logic        rx_reset_source;
  logic        rx_reset;

  cdc_reset_sync rx_counter_reset_sync (
    .clock (rx_clock), .async_reset (host_reset), .reset (rx_counter_reset)
  );

  rx_clock_monitor #(
    .WINDOW_LOG2 (RX_WINDOW_LOG2),
    .COUNT_LOW   (RX_COUNT_LOW),
    .COUNT_HIGH  (RX_COUNT_HIGH)
  ) rx_monitor (
    .rx_clock         (rx_clock),
    .rx_counter_reset (rx_counter_reset),
    .clock            (host_clock),
    .reset            (part_reset[0]),
    .clock_good       (rx_clock_good),
    .last_count       (rx_clock_count)
  );

  // Register the reset source so that no gate glitch reaches the synchronizer
  always_ff @(posedge host_clock or posedge host_reset) begin
    if (host_reset)
      rx_reset_source <= 1'b1;
    else
      rx_reset_source <= reset_request[RESET_RX] || !rx_clock_good;
  end

  cdc_reset_sync rx_reset_sync (
    .clock (rx_clock), .async_reset (rx_reset_source), .reset (rx_reset)
  );

  // Domain reset state seen in the host clock
  logic [4:0] domain_in_reset;

  for (genvar d = 0; d < 4; d++) begin : gen_reset_status
    cdc_peer_reset status_sync (
      .clock (host_clock), .peer_reset (domain_reset[d]), .reset (domain_in_reset[d])
    );
  end

  cdc_peer_reset rx_status_sync (
    .clock (host_clock), .peer_reset (rx_reset), .reset (domain_in_reset[4])
  );

  // Receive MAC and crossing into the host clock
  logic       rx_entry_valid, rx_entry_ready;
  logic [9:0] rx_entry;
  logic       host_entry_valid, host_entry_ready;
  logic [9:0] host_entry;
  logic       rx_peer_reset;
  logic       unused_rx_peer_reset;

  // The MAC takes the rx reset through a register at RXC, because that reset
  // asserts at any phase of RXC: its byte valid and entry then change at an
  // RXC edge only, so the rx FIFO never takes a write that is half cleared.
  // The FIFO takes the rx reset itself and makes its own copy.
  logic rx_mac_reset;

  reset_fanout #(.COPIES(1)) rx_mac_reset_copy (
    .clock (rx_clock), .reset (rx_reset), .copies (rx_mac_reset)
  );

  mac_receive receive (
    .clock      (rx_clock),
    .reset      (rx_mac_reset),
    .rx_data    (rx_data),
    .rx_ctl     (rx_ctl),
    .byte_valid (rx_entry_valid),
    .byte_ready (rx_entry_ready),
    .byte_entry (rx_entry)
  );

  cdc_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (5)
  ) rx_fifo (
    .write_clock      (rx_clock),
    .write_reset      (rx_reset),
    .write_valid      (rx_entry_valid),
    .write_ready      (rx_entry_ready),
    .write_data       (rx_entry),
    .write_peer_reset (unused_rx_peer_reset),
    .read_clock       (host_clock),
    .read_reset       (part_reset[1]),
    .read_valid       (host_entry_valid),
    .read_ready       (host_entry_ready),
    .read_data        (host_entry),
    .read_peer_reset  (rx_peer_reset)
  );

  // Frame parser and command buffer
  logic        command_valid;
  logic [47:0] command_mac;
  logic [31:0] command_ip;
  logic [15:0] command_source_port;
  logic [10:0] command_bytes;
  logic        command_release;
  logic  [8:0] command_read_address;
  logic [31:0] command_read_data;
  logic        arp_valid, arp_taken;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [31:0] frames_good, frames_bad, commands_dropped, frames_sent;

  frame_receive parser (
    .clock                (host_clock),
    .reset                (part_reset[2]),
    .entry_valid          (host_entry_valid),
    .entry_ready          (host_entry_ready),
    .entry                (host_entry),
    .peer_reset           (rx_peer_reset),
    .own_mac              (own_mac),
    .own_ip               (own_ip),
    .command_port         (command_port),
    .command_valid        (command_valid),
    .command_mac          (command_mac),
    .command_ip           (command_ip),
    .command_source_port  (command_source_port),
    .command_bytes        (command_bytes),
    .command_release      (command_release),
    .command_read_address (command_read_address),
    .command_read_data    (command_read_data),
    .arp_valid            (arp_valid),
    .arp_mac              (arp_mac),
    .arp_ip               (arp_ip),
    .arp_taken            (arp_taken),
    .frames_good          (frames_good),
    .frames_bad           (frames_bad),
    .commands_dropped     (commands_dropped)
  );

  // Command engine and register bus
  logic        bus_request, bus_write, bus_done, bus_error;
  logic [31:0] bus_address, bus_write_data, bus_read_data;
  logic        response_valid, response_sent;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic  [3:0] response_words, response_word_index;
  logic [31:0] response_word;
  logic        destination_valid;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;

  command_engine engine (
    .clock                (host_clock),
    .reset                (part_reset[3]),
    .command_valid        (command_valid),
    .command_mac          (command_mac),
    .command_ip           (command_ip),
    .command_source_port  (command_source_port),
    .command_bytes        (command_bytes),
    .command_release      (command_release),
    .command_read_address (command_read_address),
    .command_read_data    (command_read_data),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_done             (bus_done),
    .bus_error            (bus_error),
    .bus_read_data        (bus_read_data),
    .response_valid       (response_valid),
    .response_mac         (response_mac),
    .response_ip          (response_ip),
    .response_port        (response_port),
    .response_words       (response_words),
    .response_word_index  (response_word_index),
    .response_word        (response_word),
    .response_sent        (response_sent),
    .destination_valid    (destination_valid),
    .destination_mac      (destination_mac),
    .destination_ip       (destination_ip),
    .destination_port     (destination_port)
  );

  logic        host_access, host_write, host_done;
  logic [15:0] host_address;
  logic [31:0] host_write_data, host_read_data;

  register_master bus (
    .clock           (host_clock),
    .reset           (part_reset[4]),
    .request         (bus_request),
    .write           (bus_write),
    .address         (bus_address),
    .write_data      (bus_write_data),
    .done            (bus_done),
    .error           (bus_error),
    .read_data       (bus_read_data),
    .host_access     (host_access),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_done       (host_done),
    .host_read_data  (host_read_data),
    .domain_clock    (domain_clock),
    .domain_reset    (domain_reset),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_ack         (cfg_ack),
    .cfg_read_data   (cfg_read_data)
  );

  // Result and patch stores
  logic [1:0]       record_valid, release_record;
  logic [1:0][15:0] record_words, read_offset;
  logic [1:0][31:0] record_data, dropped;

  stream_buffer #(.DEPTH_LOG2(RESULT_DEPTH_LOG2)) result_store (
    .core_clock     (domain_clock[3]),
    .core_reset     (domain_reset[3]),
    .stream_valid   (result_valid),
    .stream_ready   (result_ready),
    .stream_data    (result_data),
    .stream_last    (result_last),
    .clock          (host_clock),
    .reset          (part_reset[5]),
    .enable         (result_enable),
    .record_valid   (record_valid[0]),
    .record_words   (record_words[0]),
    .read_offset    (read_offset[0]),
    .read_data      (record_data[0]),
    .release_record (release_record[0]),
    .dropped        (dropped[0])
  );

  stream_buffer #(.DEPTH_LOG2(PATCH_DEPTH_LOG2)) patch_store (
    .core_clock     (domain_clock[3]),
    .core_reset     (domain_reset[3]),
    .stream_valid   (patch_valid),
    .stream_ready   (patch_ready),
    .stream_data    (patch_data),
    .stream_last    (patch_last),
    .clock          (host_clock),
    .reset          (part_reset[6]),
    .enable         (patch_enable),
    .record_valid   (record_valid[1]),
    .record_words   (record_words[1]),
    .read_offset    (read_offset[1]),
    .read_data      (record_data[1]),
    .release_record (release_record[1]),
    .dropped        (dropped[1])
  );

  // Transmit frame builder
  frame_transmit transmit (
    .clock               (host_clock),
    .reset               (part_reset[7]),
    .own_mac             (own_mac),
    .own_ip              (own_ip),
    .command_port        (command_port),
    .arp_valid           (arp_valid),
    .arp_mac             (arp_mac),
    .arp_ip              (arp_ip),
    .arp_taken           (arp_taken),
    .response_valid      (response_valid),
    .response_mac        (response_mac),
    .response_ip         (response_ip),
    .response_port       (response_port),
    .response_words      (response_words),
    .response_word_index (response_word_index),
    .response_word       (response_word),
    .response_sent       (response_sent),
    .destination_valid   (destination_valid),
    .destination_mac     (destination_mac),
    .destination_ip      (destination_ip),
    .destination_port    (destination_port),
    .record_valid        (record_valid),
    .record_words        (record_words),
    .read_offset         (read_offset),
    .read_data           (record_data),
    .release_record      (release_record),
    .dropped             (dropped),
    .tx_data             (tx_data),
    .tx_ctl              (tx_ctl),
    .frames_sent         (frames_sent)
  );

  // Host domain registers, serial bridges and PHY management
  host_registers #(
    .DEFAULT_MAC      (DEFAULT_MAC),
    .DEFAULT_IP       (DEFAULT_IP),
    .COMMAND_PORT     (COMMAND_PORT),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .MDC_HALF_PERIOD  (MDC_HALF_PERIOD),
    .SERIAL_DIVISOR   (SERIAL_DIVISOR)
  ) registers (
    .clock                (host_clock),
    .reset                (host_reset),
    .access               (host_access),
    .write                (host_write),
    .address              (host_address),
    .write_data           (host_write_data),
    .done                 (host_done),
    .read_data            (host_read_data),
    .domain_reset_request (reset_request),
    .domain_in_reset      (domain_in_reset),
    .rx_clock_good        (rx_clock_good),
    .rx_clock_count       (rx_clock_count),
    .destination_valid    (destination_valid),
    .result_enable        (result_enable),
    .patch_enable         (patch_enable),
    .own_mac              (own_mac),
    .own_ip               (own_ip),
    .command_port         (command_port),
    .lost_update          (lost_update),
    .lost_objects         (lost_objects),
    .result_dropped       (dropped[0]),
    .patch_dropped        (dropped[1]),
    .frames_good          (frames_good),
    .frames_bad           (frames_bad),
    .commands_dropped     (commands_dropped),
    .frames_sent          (frames_sent),
    .phy_reset            (phy_reset),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_oe              (mdio_oe),
    .mdio_in              (mdio_in),
    .cam_a_sertc          (cam_a_sertc),
    .cam_a_sertfg         (cam_a_sertfg),
    .cam_b_sertc          (cam_b_sertc),
    .cam_b_sertfg         (cam_b_sertfg)
  );

endmodule
