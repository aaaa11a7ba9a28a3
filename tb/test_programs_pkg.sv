package test_programs_pkg;

  import link_pkg::*;
  import rv32_encode_pkg::*;
  import program_builder_pkg::*;
  import injection_pkg::*;

  `include "common.svh"
  `include "workload.svh"
  `include "isa.svh"
  `include "caches.svh"
  `include "interrupts.svh"
  `include "errors.svh"
  `include "traffic.svh"
  `include "upsets.svh"

endpackage
