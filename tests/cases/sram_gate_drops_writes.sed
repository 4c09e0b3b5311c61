s/\.enable      (enable),/.enable      (enable \& ~write_enable),/
