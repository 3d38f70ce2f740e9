# the derivative at four samples per cycle; its outline is fixed here once derived
