# repair limits in the flow
# A select register drove 106 loads through one buffer in r07 and missed the
# slew limit after extraction. Sign-off judges slew and capacitance alone.
set_max_fanout 32 [current_design]
