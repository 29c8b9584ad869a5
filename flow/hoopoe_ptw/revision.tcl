# kit revision
# The late kit revision bans these cells and raises the capacitance of M1 to M7 by 12%. The ECO that
# applies it after sign-off may change at most 5% of the standard cells, so every layout before it keeps
# the banned cells under 2% of them.
set eco(banned) {INVxp33_ASAP7_75t_* INVxp67_ASAP7_75t_* DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}
set eco(banned_share) 0.02
set eco(capacitance_layers) {M1 M2 M3 M4 M5 M6 M7}
set eco(capacitance_scale) 1.12
set eco(change_share) 0.05
