Strip-cluster event builder
===========================

The event builder is the strip-cluster event builder of a tracker concentrator ASIC in IHP
SG13G2 at 120.24 MHz. It receives the cluster frames of eight front-end strip chips, pairs inner
with outer clusters into stubs as each bunch crossing closes, ranks them by bend and streams them
to the serializer in fixed blocks of eight crossings. The top ``event_builder`` holds four
hardened ``stub_finder`` partitions with 16 two-port SRAMs, the clock PLL as a black box, the
stub merger, the block builder and an AXI4-Lite register slave.

The documentation consists of these documents:

- *Event builder specification*, the design with its data flow, processing rules, timing,
  memories, clocks, resets, floorplan, scan and verification plan
- *Event builder interface*, the ports, word formats and registers, and the outcome wherever
  requests meet on one address or resource
- *Design review*, the findings of the reviews of the plan with their fixes and the runs that
  cover them
- *Event builder integration notes*, the views handed off, supplies, clocks, reset sequencing and
  what chip integration must provide
