run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,cells
001,2026-12-22,822750c,placement (stand-in netlist),-4.876,-75.947,0.297,0.0966,not routed,49651,5022
