VERSION 5.8 ;
DESIGN top ;
END DESIGN
