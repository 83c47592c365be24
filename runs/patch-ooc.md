# Patch export, out-of-context timing

`patch_export` (`rtl/units/patch_export.sv`) was synthesized with Yosys 0.69
(`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed alone with
nextpnr-ecp5 0.11.1 (`--out-of-context`, static placer) on seeds 1 and 2, with
`make -f mk/patch.mk patch-ooc`. The check (`tb/units/sram/check_ooc.py`) fails
unless every seed reaches 160 MHz, a third above the 120 MHz core clock, and it
is first shown to reject a planted slow log.

| Netlist | Seed 1 (MHz) | Seed 2 (MHz) | Result |
|---|---|---|---|
| first version | 142.98 | 145.82 | missed |
| job-number compare registered | 186.92 | 190.04 | met |

The first netlist's worst path was the 32-bit compare of the job number in the
result stream with the job of the copied patch, which fed the store's state
directly. The compare is now made a cycle ahead against the numbers that hold
in the next cycle and registered, so the event meets a registered match. The
number it compares stays until the next record's word 1, at least two cycles
after the event.

The unit costs 367 LUT4, 53 carry cells, 494 flip-flops and 3 DP16KD (the
one-record store, 3 x 512 x 32 bits). The classifier with the port B select for
the export reached 174.61 and 174.00 MHz on seeds 1 and 3 in the flow of
`make classifier-ooc`, against 171.23 and 163.96 MHz before.

These runs were made on the working tree on top of 8af17b4, with other units'
changes not yet committed. No full-image route includes the export yet.
