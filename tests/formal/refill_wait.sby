[tasks]
proof
reach

[options]
proof: mode prove
reach: mode cover
depth 12
timeout 600

# Further failures are listed after the first, so the bad input shows whether the
# bound itself fails. The register files are black boxes, and their read data is free.
[engines]
smtbmc --keep-going yices

[script]
read_slang --top refill_wait_harness --blackboxed-module fakeregfile_128x64 \
    refill_wait_harness.sv rts_staging.sv rts_drain.sv rts_sram_128x64.sv fakeregfile_128x64.v
prep -top refill_wait_harness

[files]
refill_wait_harness.sv
rtl/rts_staging.sv
rtl/rts_drain.sv
rtl/rts_sram_128x64.sv
rtl/macros/fakeregfile_128x64.v
