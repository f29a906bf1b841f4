33ebd45ae8dc5acd16707ecc40b0996c22e8585b80246159afcab2682a3a0056  build/flow/final/wou.def
d2051ef4cd5a909bdf2889c61d773772ce51916a95098b4af4780d7ef1106dd5  build/flow/final/wou.v
