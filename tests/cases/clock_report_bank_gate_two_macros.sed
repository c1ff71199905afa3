# ----------------------------------------------------------------------------
# clock_report_bank_gate_two_macros.sed   one bank gate clocking two macros
# ----------------------------------------------------------------------------
# Copy of the wide-memory derivative's routed DEF (sed -E): tunnel 0's odd
# macro clock pin moves from its own bank gate's net to the even gate's.
s/^(    - \S+ \( g_tunnel\\\[0\\\]\.u_buffer\.u_odd_gate\.u_icg GCLK \)) \( g_tunnel\\\[0\\\]\.u_buffer\.u_odd\.u_macro clk \)/\1/
s/^(    - \S+ \( g_tunnel\\\[0\\\]\.u_buffer\.u_even_gate\.u_icg GCLK \) \( g_tunnel\\\[0\\\]\.u_buffer\.u_even\.u_macro clk \))/\1 ( g_tunnel\\[0\\].u_buffer.u_odd.u_macro clk )/
