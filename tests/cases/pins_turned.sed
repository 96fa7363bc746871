# pins_turned.sed : res_ready written as an output in the pin order
s/^res_ready,input,/res_ready,output,/
