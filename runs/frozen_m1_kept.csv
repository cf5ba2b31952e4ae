grade,net,reason
1125,_002119_,reaches an XOR2 spare input on the pin's M2 shape
1125,_061275_,reaches an XOR2 spare input on the pin's M2 shape
1125,_058329_,its new VIA12 stands where the spare pin's tie VIA12 stood
1250,_002133_,reaches an XOR2 spare input on the pin's M2 shape
1250,_060029_,reaches an XNOR2 spare input on the pin's M2 shape
1250,_002779_,its new VIA12s stand where the spare pins' tie VIA12s stood
1250,_059498_,its new VIA12s stand where the spare pins' tie VIA12s stood
1250,clknet_leaf_83_clk,its new VIA12s stand where the spare pins' tie VIA12s stood
