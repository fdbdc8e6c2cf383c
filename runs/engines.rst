engines: choice of ENGINES
==========================

The workload run of the top-level bench (``+test=workload``: 96-byte PDUs of
four SDU pieces over 64 bearers, MAC valid always high, PDCP ready, pointers
always available) was run on the RTL of the same commit with ``ENGINES`` set to
2, 3 and 4 in a scratch copy.

========= =============== ============ ============== ==========
ENGINES   window_cycles   window_pdus  cycles per PDU verdict
========= =============== ============ ============== ==========
2         9,170           960          9.55           over 8
3         6,192           960          6.45           met
4         5,776           960          6.02           met
========= =============== ============ ============== ==========

Two engines would bring the level nearest 80,000 cells but miss the
workload goal of at most 8 cycles per PDU, so ``ENGINES`` is 3, the fewest
engines that meet it. At four engines the level had 119,826 cells (record
``synth-e4``).
