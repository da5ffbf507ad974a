Drammen-RTR runs
================

One row for each run that decided something. Slack is the worst setup slack at SS with 5% OCV in FAST (the worst mode), TNS its total, both in ns. Hold, overflow and DRC need a clock tree and routing and have not been measured yet. Area is standard cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - synthesis, depth 8, 12, 15
     - rtr_port
     - 5cd11b6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,280 at depth 12
     - First synthesis
   * - placement, depth 15
     - rtr_port
     - 346e909
     - detailed placement
     - −0.830
     - −53.98
     - not run
     - not run
     - not run
     - 3,167
     - First placement
   * - placement
     - drammen_rtr
     - 346e909
     - detailed placement
     - −1.301
     - −454.73
     - not run
     - not run
     - not run
     - 4,387
     - First placement
   * - testbench on RTL, 8 runs
     - drammen_rtr
     - 7c78a24
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - First testbench pass
   * - link model
     - rtr_port
     - 5b25e2c
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
     - Link model
   * - mutants
     - both
     - 7c78a24
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - First mutants
