# Input stream valid pin left without a cell

net = block.findBTerm("s_axis_tvalid").getNet()
for iterm in list(net.getITerms()):
    print(f"lef_antenna_bad: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} disconnected")
    iterm.disconnect()
