// Edge jitter draw

// Draw one edge's shift from the including model's own jitter_state: the
// sign at random with a magnitude of bound - 10 ps, plus an even draw from
// -10 to +10 ps. A bound below 10 ps is drawn evenly within the bound.
localparam int JITTER_SPREAD_PS = 10;

function automatic int next_jitter_ps(input int bound_ps);
  int spread;
  int shift;
  if (bound_ps <= 0) return 0;
  jitter_state ^= jitter_state << 13;
  jitter_state ^= jitter_state >> 17;
  jitter_state ^= jitter_state << 5;
  spread = bound_ps < JITTER_SPREAD_PS ? bound_ps : JITTER_SPREAD_PS;
  shift = int'(jitter_state % (2 * spread + 1)) - spread;
  if (jitter_state[31]) return shift + bound_ps - spread;
  return shift - bound_ps + spread;
endfunction
