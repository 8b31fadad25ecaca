// Counts shared by the watchers of one four-state run
`timescale 1ns/1ps

package xcheck_results;
  int unknown_after_release = 0;
  int last_unknown_cycle = -1;
  int watched = 0;
endpackage
