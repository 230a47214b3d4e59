`timescale 1ns/1ps

package hra_bench_pkg;
  import hra_reference_pkg::*;

  // Packet lengths chosen by the parser model
  typedef enum int {
    LENGTH_MIXED,
    LENGTH_LONG,
    LENGTH_SHORT,
    LENGTH_PATTERN,
    LENGTH_FIXED,
    LENGTH_UP_TO,
    LENGTH_ANY
  } length_mode_t;

  // A packet taken from mo_ that will come back on hp_
  class hra_return;
    longint due;
    int     segments;
    int     bytes;
    int     received;
    function new(longint due, int segments, int bytes);
      this.due = due;
      this.segments = segments;
      this.bytes = bytes;
      this.received = 1;
    endfunction
  endclass

  // A packet waiting in a model's queue with the cycle before which it must not start
  class hra_scheduled;
    hra_packet packet;
    longint    earliest;
    function new(hra_packet packet, longint earliest);
      this.packet = packet;
      this.earliest = earliest;
    endfunction
  endclass

  // A hairpin SOP sent on hp_, kept for the bypass credit check
  class hra_sent;
    longint cycle;
    int     segments;
    function new(longint cycle, int segments);
      this.cycle = cycle;
      this.segments = segments;
    endfunction
  endclass

endpackage
