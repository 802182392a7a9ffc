// Directed cases, grouped by the runs that declare them

// fabric registers, CLEAR and the RTT registers
`include "cases_fabric.svh"
`include "cases_rtt.svh"

// record walk, requeue and retire
`include "cases_walker.svh"

// deadlines, expiry order and ring full
`include "cases_detector.svh"
`include "cases_intake.svh"
