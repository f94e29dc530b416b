# Two spare cells changed for flow/spares_kept.py: the flop of cluster 0
# moved by one site, and the buffer of cluster 1 taken off its tie.
s/^\(    - spare_0_dff DFFHQNx1_ASAP7_75t_L + PLACED ( \)34668 /\134722 /
s/ ( spare_1_buf A )//
