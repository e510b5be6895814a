/^    pin("hreadyout") {$/,/direction/s/direction : output;/direction : input;/
