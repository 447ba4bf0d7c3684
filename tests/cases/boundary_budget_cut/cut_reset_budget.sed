# Cuts the lane's rst_n budget from 3.0 to 0.5 ns, below the top's side of any
# routed top, so that the boundary timing must fail on rst_n.
/\[get_ports rst_n\]/s/-max [-0-9.]*/-max 0.500/
