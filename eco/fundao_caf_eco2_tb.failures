# Release 1.4's RTL under release 1.5's testbench: the old ID, no weak on a flat fit, no WEAK_SEEN
regs: ID: read caf00204 from 0000, expected caf00304
core_reset: ID after reset: read caf00204
host_reset: ID read caf00204 in the first cycle after reset
zero: word 0 (record) is 7250000000000000 last 0, expected 7650000000000000
flat, readout: record 124536d300ff004d is not weak
flat, no readout: RESULT_HI 204536d3, expected weak 1 in bit 26
zero window: record word 4250000000000000, expected weak 1
abort in readout: STATUS is 00030870, expected 00031800
regs: after the search: STATUS is .*, expected 00011600 in the bits 000f1f07
weak_seen, during the readout: STATUS .*, expected WEAK_SEEN 1
weak_seen: STATUS .* after a refused START
weak_seen: STATUS .* in the first cycle after a host reset
race: clear with the record taken at offset 34 gave WEAK_SEEN 0
race: read with the record taken at offset 2 gave WEAK_SEEN 0
weak_seen, before the core reset: STATUS .*, expected WEAK_SEEN 1
weak_seen: ID after the core reset: read caf00204
abort at the record, lead 1000: STATUS .* after the record, expected BUSY 0 and WEAK_SEEN 1
