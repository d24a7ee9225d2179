VERSION 5.8 ;
DESIGN t ;
END DESIGN
