rtl/pkg/sorter_pkg.sv
rtl/units/run_labeler_pkg.sv
rtl/units/classifier_pkg.sv
rtl/units/pairing_pkg.sv
rtl/units/line_store_pkg.sv
rtl/host/host_pkg.sv
rtl/lib/cdc_reset_sync.sv
rtl/lib/cdc_peer_reset.sv
rtl/lib/reset_fanout.sv
rtl/lib/cdc_async_fifo.sv
rtl/lib/cdc_pulse.sv
rtl/lib/cdc_held_register.sv
rtl/lib/cdc_register_bridge.sv
rtl/lib/cfg_split.sv
rtl/units/camera_receiver_align.sv
rtl/units/camera_receiver_train.sv
rtl/units/camera_receiver.sv
rtl/units/flat_field.sv
rtl/units/line_writer.sv
rtl/units/run_labeler_resolve.sv
rtl/units/run_labeler_pass.sv
rtl/units/angle_cordic.sv
rtl/units/moment_record.sv
rtl/units/run_labeler.sv
rtl/units/line_store_skid.sv
rtl/units/line_store_input.sv
rtl/units/sram_controller.sv
rtl/units/line_store.sv
rtl/units/cutter.sv
rtl/units/patch_ram.sv
rtl/units/systolic_pe.sv
rtl/units/systolic_array.sv
rtl/units/classifier_ram.sv
rtl/units/classifier_registers.sv
rtl/units/classifier_fetch.sv
rtl/units/classifier_sequencer.sv
rtl/units/classifier_output.sv
rtl/units/classifier.sv
rtl/units/patch_export.sv
rtl/units/pairing_ram.sv
rtl/units/pairing_fifo.sv
rtl/units/pairing.sv
rtl/units/admission.sv
rtl/units/job_sequencer.sv
rtl/units/valve_link.sv
rtl/units/result_store.sv
rtl/units/result_writer.sv
rtl/units/result_router.sv
rtl/units/core_control.sv
rtl/host/host_fifo.sv
rtl/host/mac_receive.sv
rtl/host/frame_receive.sv
rtl/host/frame_transmit.sv
rtl/host/command_engine.sv
rtl/host/register_master.sv
rtl/host/host_registers.sv
rtl/host/mdio_master.sv
rtl/host/rx_clock_monitor.sv
rtl/host/serial_bridge.sv
rtl/host/stream_buffer.sv
rtl/host/host_path.sv
rtl/core/clock_monitor.sv
rtl/core/line_trigger.sv
rtl/core/core_registers.sv
rtl/core/camera_view.sv
rtl/top/sorter_core.sv
